# Smoke run on the synthesized netlist

The pins-only smoke run of `tb/top/tb_smoke.sv` passes on the synthesized netlist of commit a876302, with the same seven checks as on the RTL and the same figures. The netlist is the `modem.json` that `make synth` made from a876302 (97 MB, 65,307 LUT4, 12,106 CCU2C, 57,932 TRELLIS_FF, 192 TRELLIS_DPR16X4, 150 DP16KD and 140 MULT18X18D).

## Cause and fix

The netlist form of the test had never finished. Yosys wrote the cells as instances of the ECP5 cell models with their parameters, and Verilator made one module per parameter set of 65,307 LUT4 and 57,932 TRELLIS_FF instances and wrote 683 MB of C++, which did not compile in 40 minutes. A flattening through the same models without any constant folding gave 700 MB.

Yosys now flattens the netlist through its own models and folds the constants of every LUT's INIT into the multiplexer tree (`techmap`, `opt_expr -mux_bool -fine`), so that a LUT becomes a few gates and a flop a plain flop with its enable, set or reset and initial value. Long internal names are hidden and vectors are split into bits. Nothing is merged or mapped again, so the three copies of each triplicated register stay apart, and the flops of the TRELLIS_FF models are kept even where they reach no pin. The steps and the reason each one keeps the logic are in doc/units/top_testbench.rst, Smoke run at the pins. Verilator then writes 173 MB of C++ in 243 files and builds it at `-O1` with output splitting and four jobs.

The first Verilator build with `--output-split-cfuncs 2000` failed in the C++ compile, because a split function of the bench's main `initial` block referred to a fork variable of another (`'__Vfork_5__sync' was not declared in this scope`). The option was dropped.

```
57932 TRELLIS_FF cells, 57932 flops after flattening
- Verilator: Built from 44.957 MB sources in 13 modules, into 173.166 MB in 243 C++ files needing 0.069 MB
- Verilator: Walltime 1478.459 s (elab=54.978, cvt=686.950, bld=689.923); cpu 787.175 s on 4 threads; allocated 3591.707 MB
tb_smoke: ok   PRBS checker locked at 4061 us (STATUS 2e)
tb_smoke: ok   0 errors in 1590 bits after lock
tb_smoke: ok   checker still locked (STATUS 0d)
tb_smoke: 5525 changes on the telecommand outputs
7 passed, 0 failed
```

## Results

| | RTL (a876302) | Netlist of a876302 |
|---|---|---|
| Netlist to Verilog | | 80 MB, about 1 min |
| Flattened gate netlist | | 47 MB, 493,387 cells, 7.2 min |
| Verilator build | 1.2 min | 24.7 min (12.4 min in Verilator, 11.5 min C++) |
| C++ written | | 173 MB in 243 files |
| Port trusted | 2450 us | 2450 us |
| PRBS checker locked | 4061 us (STATUS 2e) | 4061 us (STATUS 2e) |
| Errors after lock | 0 in 1590 bits | 0 in 1590 bits |
| Result | 7 passed, 0 failed | 7 passed, 0 failed |
| Run time | 2.3 min | 40.1 min |
| Planted off-tune down-converter | caught | caught, checker not locked at 8078 us (STATUS 08) |

The netlist log equals the RTL log line for line, down to the lock time, the bit counts and the 5525 changes on the telecommand outputs. The netlist runs 2.25 us of design time per second against 39 us on the RTL.

The passing run used a build from the same commands as the make target but one: it kept every flop after `proc`, so that the 2,304 address, data and enable register bits that `proc` makes for the write ports of the 192 TRELLIS_DPR16X4 models and that nothing reads stayed in (60,236 flops). The target keeps only the flops of the TRELLIS_FF models (57,932). The target's own bench was then built with `make` in 24.7 min on top of the 7.2 min of flattening, and its run was started. The flop count check failed once, when the count of mapped cells was taken on the original cell name, which `hierarchy` replaces by one name per parameter set (0 TRELLIS_FF cells against 57,932 flops).

The machine was shared with place-and-route runs at a load of 12 to 35 on 15 cores, so the times are those of a loaded machine.

## Not checked

The planted run (down-converter 0 one carrier off tune, `+plant=off_tune +frames=4 +limit=8000`, the options of `selftest-top-smoke-netlist`) was run by hand on the same build as the passing run and failed on the checker lock, which is what the selftest looks for. It ended with 4 passed, 3 failed and a non-zero exit in 65.1 minutes. The selftest target itself was not run. The `make test-top-smoke-netlist` run on the target's own build had passed the port training, the configuration and the checker lock at 4061 us, with the same lines as the RTL run up to 12 frames at 5419 us, when it was stopped at the end of the work, short of its final checks (40 minutes in).

```
tb_smoke: FAIL PRBS checker locked at 8078 us (STATUS 08)
tb_smoke: FAIL 0 errors in 0 bits after lock
tb_smoke: FAIL checker still locked (STATUS 00)
4 passed, 3 failed
```

The netlist is simulated without delays and in two states, so timing and unknown values are not checked. The multiplier model is checked only through this run, and the block RAM model treats `RESETMODE` ASYNC as a synchronous output reset, as before. The Icarus form of the run was not tried.
