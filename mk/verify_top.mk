# Top-level testbench against the model

VERIFY_TOP_BUILD := $(CURDIR)/$(BUILD)/verify_top
VERIFY_TOP_BENCH := $(VERIFY_TOP_BUILD)/tb_modem
VERIFY_TOP_SOURCES := tb/io/ecp5_models.sv tb/top/trx_spi.sv tb/top/spi_flash.sv tb/top/tb_modem.sv

TEST_TARGETS += test-top-short test-top-fade test-top-dead test-top-handover
TEST_TARGETS += test-top-dead-port test-top-fade-port test-top-inject
SELFTEST_TARGETS += selftest-top-short selftest-top-port-reference selftest-top-inject

.PHONY: test-top-short test-top-fade test-top-dead test-top-handover test-top-long selftest-top-short
.PHONY: test-top-dead-port test-top-fade-port selftest-top-port-reference
.PHONY: test-top-inject inject-top-all inject-top-pairs selftest-top-inject

VERIFY_TOP_MODEL := tb/top/tb_modem_model.cpp tb/top/upsets.cpp

$(VERIFY_TOP_BENCH): $(VERIFY_TOP_SOURCES) $(VERIFY_TOP_MODEL) tb/top/upsets.hpp $(MODEM_RTL) $(MODEM_VLT) \
  $(wildcard model/include/modem/*.hpp) $(MODEL_LIB)
	@mkdir -p $(@D)
	verilator $(call bench_binary,tb_modem) --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_modem -Mdir $(@D)/obj -o $@ -j 4 \
	  -CFLAGS "-std=c++17 -O2 -I$(MODEL_INC)" -LDFLAGS "$(MODEL_LIB)" \
	  $(MODEM_VLT) $(addprefix $(CURDIR)/,$(VERIFY_TOP_SOURCES) $(MODEM_RTL) $(VERIFY_TOP_MODEL)) \
	  > $(@D)/build.log 2>&1 || { grep -E "%Error|error:" $(@D)/build.log | head -20; exit 1; }

# The same bench with every copy flop and protected RAM array made writable
VERIFY_TOP_INJECT := $(VERIFY_TOP_BUILD)/inject/tb_modem

$(VERIFY_TOP_INJECT): $(VERIFY_TOP_SOURCES) $(VERIFY_TOP_MODEL) tb/top/upsets.hpp tb/top/inject.vlt $(MODEM_RTL) $(MODEM_VLT) \
  $(wildcard model/include/modem/*.hpp) $(MODEL_LIB)
	@mkdir -p $(@D)
	verilator $(call bench_binary,tb_modem) --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_modem -Mdir $(@D)/obj -o $@ -j 4 \
	  -CFLAGS "-std=c++17 -O2 -I$(MODEL_INC)" -LDFLAGS "$(MODEL_LIB)" \
	  $(MODEM_VLT) tb/top/inject.vlt $(addprefix $(CURDIR)/,$(VERIFY_TOP_SOURCES) $(MODEM_RTL) $(VERIFY_TOP_MODEL)) \
	  > $(@D)/build.log 2>&1 || { grep -E "%Error|error:" $(@D)/build.log | head -20; exit 1; }

# The same bench with the single registers after the output voters and the
# loop and filter state of the demodulators and down-converters writable too,
# for the segment runs. It builds far more slowly and runs about a third slower.
VERIFY_TOP_SITES := $(VERIFY_TOP_BUILD)/sites/tb_modem

$(VERIFY_TOP_SITES): $(VERIFY_TOP_SOURCES) $(VERIFY_TOP_MODEL) tb/top/upsets.hpp tb/top/inject.vlt tb/top/inject_sites.vlt \
  $(MODEM_RTL) $(MODEM_VLT) $(wildcard model/include/modem/*.hpp) $(MODEL_LIB)
	@mkdir -p $(@D)
	verilator $(call bench_binary,tb_modem) --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_modem -Mdir $(@D)/obj -o $@ -j 4 \
	  -CFLAGS "-std=c++17 -O2 -I$(MODEL_INC)" -LDFLAGS "$(MODEL_LIB)" \
	  $(MODEM_VLT) tb/top/inject.vlt tb/top/inject_sites.vlt $(addprefix $(CURDIR)/,$(VERIFY_TOP_SOURCES) $(MODEM_RTL) $(VERIFY_TOP_MODEL)) \
	  > $(@D)/build.log 2>&1 || { grep -E "%Error|error:" $(@D)/build.log | head -20; exit 1; }

# Four carriers, telemetry, command frames and a reset of each domain
test-top-short: test-model-lib
	$(call run_test,test-top-short,$(call build_once,$(VERIFY_TOP_BENCH)) && timeout 600 $(VERIFY_TOP_BENCH) +verilator+quiet)

# Antenna 1 18 dB down or dead, at an Eb/N0 where frames are lost, against antenna 0 alone
TOP_FADE := +quick +traffic=2500 +ebn0=5 +fade=18
TOP_DEAD := +quick +traffic=2500 +ebn0=5 +dead

test-top-fade: test-model-lib
	$(call run_test,test-top-fade,$(call build_once,$(VERIFY_TOP_BENCH)) && timeout 600 $(VERIFY_TOP_BENCH) $(TOP_FADE) +verilator+quiet)

test-top-dead: test-model-lib
	$(call run_test,test-top-dead,$(call build_once,$(VERIFY_TOP_BENCH)) && timeout 600 $(VERIFY_TOP_BENCH) $(TOP_DEAD) +verilator+quiet)

# The same runs against a decoder on the design's own antenna 0 soft-bit port
test-top-fade-port: test-model-lib
	$(call run_test,test-top-fade-port,$(call build_once,$(VERIFY_TOP_BENCH)) && timeout 600 $(VERIFY_TOP_BENCH) +quick +traffic=2500 +ebn0=5 +fade=18 +port_reference +verilator+quiet)

test-top-dead-port: test-model-lib
	$(call run_test,test-top-dead-port,$(call build_once,$(VERIFY_TOP_BENCH)) && timeout 600 $(VERIFY_TOP_BENCH) +quick +traffic=2500 +ebn0=5 +dead +port_reference +verilator+quiet)

# Commands from a fast and a slow carrier, with a late copy and a bad-CRC copy
test-top-handover: test-model-lib
	$(call run_test,test-top-handover,$(call build_once,$(VERIFY_TOP_BENCH)) && timeout 600 $(VERIFY_TOP_BENCH) +quick +handover +traffic=300 +verilator+quiet)

# Longer traffic between the resets and a board reset, outside CI
test-top-long: model-lib
	$(call run_test,test-top-long,$(call build_once,$(VERIFY_TOP_BENCH)) && timeout 3600 $(VERIFY_TOP_BENCH) +traffic=3000 +seed=2 +board_reset +verilator+quiet)

# A wrong expected bit and a wrong expected register value must each fail a short run
selftest-top-short: $(VERIFY_TOP_BENCH)
	@mkdir -p $(VERIFY_TOP_BUILD)/selftest; passed=0; failed=0; \
	for plant in expected register; do \
	  echo "=== planted fault $$plant"; \
	  if timeout 600 $(VERIFY_TOP_BENCH) +quick +plant=$$plant +verilator+quiet > $(VERIFY_TOP_BUILD)/selftest/$$plant.log 2>&1; \
	  then echo "MISSED $$plant"; failed=$$((failed+1)); \
	  elif grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $(VERIFY_TOP_BUILD)/selftest/$$plant.log; \
	  then grep -m 2 'FAIL' $(VERIFY_TOP_BUILD)/selftest/$$plant.log; echo "caught $$plant"; passed=$$((passed+1)); \
	  else echo "MISSED $$plant, the run did not finish"; failed=$$((failed+1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Antenna 0 soft bits dropped from the combined path in the checker's view must fail the port check
selftest-top-port-reference: $(VERIFY_TOP_BENCH)
	@mkdir -p $(VERIFY_TOP_BUILD)/selftest; passed=0; failed=0; \
	log=$(VERIFY_TOP_BUILD)/selftest/port_drop.log; \
	echo "=== planted fault port_drop"; \
	if timeout 600 $(VERIFY_TOP_BENCH) +quick +traffic=2500 +ebn0=5 +dead +port_reference +plant=port_drop +verilator+quiet > $$log 2>&1; \
	then echo "MISSED port_drop"; failed=$$((failed+1)); \
	elif ! grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $$log; \
	then echo "MISSED port_drop, the run did not finish"; failed=$$((failed+1)); \
	elif grep 'FAIL carrier [0-3] with both antennas decoded .* (planted view), the antenna 0 port alone' $$log; \
	then echo "caught port_drop"; passed=$$((passed+1)); \
	else grep -m 4 'FAIL' $$log; echo "MISSED port_drop, another check failed"; failed=$$((failed+1)); fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# A copy bit flipped every 100 cycles of each clock, and a protected RAM word
# every 16 flips, through the short run
test-top-inject: test-model-lib
	$(call run_test,test-top-inject,python3 tb/top/check_inject_map.py rtl tb/top/inject.vlt && \
	  $(call build_once,$(VERIFY_TOP_INJECT)) && timeout 900 $(VERIFY_TOP_INJECT) +inject +inject_period=100 +verilator+quiet)

# Every copy bit flipped at least once in each scenario, with RAM words of
# every protected RAM, outside CI. The SPI sequencer's own bits are also
# walked every 7 cycles (spi.focus), so that flips meet its transfers.
INJECT_ALL_PERIOD ?= 60
INJECT_ALL_JOBS ?= 3
INJECT_ALL_DIR := $(VERIFY_TOP_BUILD)/inject_all
INJECT_SCENARIOS := short modes modes-ds handover lostclk spi spi.focus flash
INJECT_ARGS_short := +inject_period=100
INJECT_ARGS_modes = $(TOP_MODES_SHORT) +inject_period=40
INJECT_ARGS_modes-ds = $(TOP_MODES_DS) +inject_period=40
INJECT_ARGS_handover := +quick +handover +traffic=300
INJECT_ARGS_lostclk = $(TOP_LOSTCLK)
INJECT_ARGS_spi := +quick +spi_sequence +traffic=1000
INJECT_ARGS_spi.focus := +quick +spi_sequence +traffic=1000 +inject_only=ctrl.u_spi. +inject_period=7
INJECT_ARGS_flash :=
.PHONY: $(addprefix inject-top-all-run-,$(INJECT_SCENARIOS))

$(addprefix inject-top-all-run-,$(INJECT_SCENARIOS)): inject-top-all-run-%:
	@mkdir -p $(INJECT_ALL_DIR)/$*; echo "scenario $* started"; \
	timeout 3600 $(if $(filter flash,$*),$(FLASH_UPDATE_INJECT),$(VERIFY_TOP_INJECT)) +inject $(INJECT_ARGS_$*) \
	  +inject_period=$(INJECT_ALL_PERIOD) +inject_record=$(INJECT_ALL_DIR)/$*/record.txt +verilator+quiet \
	  > $(INJECT_ALL_DIR)/$*/run.log 2>&1; echo "scenario $* ended: $$(tail -n 1 $(INJECT_ALL_DIR)/$*/run.log)"

inject-top-all: model-lib
	$(call run_test,inject-top-all,$(call build_once,$(VERIFY_TOP_INJECT)) && $(call build_once,$(FLASH_UPDATE_INJECT)) && \
	  rm -rf $(INJECT_ALL_DIR) && $(MAKE) --no-print-directory -j$(INJECT_ALL_JOBS) \
	    $(addprefix inject-top-all-run-,$(INJECT_SCENARIOS)) && \
	  python3 tb/top/inject_coverage.py $(addprefix $(INJECT_ALL_DIR)/,$(INJECT_SCENARIOS)))

# Single registers flipped one per segment against a golden run of the same
# scenario without flips, outside CI: the loop state and a sample of 200
# filter bits of demodulator 0 (DQPSK) and demodulator 1 (CPFSK), and one
# random bit of every register after an output voter. Each list is split into
# parts run side by side, and the golden run logs the longest part's times.
SEGMENT_DIR := $(VERIFY_TOP_BUILD)/inject_segments
SEGMENT_PARTS ?= 3
SEGMENT_START ?= 1000
SEGMENT_DQPSK := +quick +port_reference +sites_unit=0
SEGMENT_CPFSK := +quick +modes=qfqf +tx_modes=fs +port_reference +sites_unit=1
# Gap in us (three 88 us DQPSK frames, two 160 us CPFSK frames) and sample of
# each kind, with the sites listed of each, which set the traffic of a part.
# The golden run takes the filter list, the longest of its mode.
SEGMENT_GAP_dqpsk := 264
SEGMENT_GAP_cpfsk := 320
SEGMENT_GAP_voted := 200
SEGMENT_SAMPLE_loop := 0
SEGMENT_SAMPLE_filter := 200
SEGMENT_SAMPLE_voted := -1
SEGMENT_SITES_loop := 174
SEGMENT_SITES_filter := 200
SEGMENT_SITES_voted := 233
SEGMENT_RUNS := $(foreach mode,dqpsk cpfsk,golden.$(mode) $(foreach kind,loop filter,$(foreach part,$(shell seq 0 $$(($(SEGMENT_PARTS) - 1))),$(kind).$(mode).$(part)))) \
  golden.voted $(foreach part,$(shell seq 0 $$(($(SEGMENT_PARTS) - 1))),voted.voted.$(part))
.PHONY: inject-top-segments $(addprefix inject-segment-,$(SEGMENT_RUNS))

# golden.MODE, or KIND.MODE.PART
$(addprefix inject-segment-,$(SEGMENT_RUNS)): inject-segment-%:
	@mkdir -p $(SEGMENT_DIR)/$*; echo "segment run $* started"; \
	set -- $(subst ., ,$*); \
	if [ $$1 = golden ]; then mode=$$2; kind=$$(if [ $$mode = voted ]; then echo voted; else echo filter; fi); part=0; dry=+sites_dry; \
	else kind=$$1; mode=$$2; part=$$3; dry=; fi; \
	case $$kind in loop) sample=$(SEGMENT_SAMPLE_loop); sites=$(SEGMENT_SITES_loop);; \
	  filter) sample=$(SEGMENT_SAMPLE_filter); sites=$(SEGMENT_SITES_filter);; \
	  *) sample=$(SEGMENT_SAMPLE_voted); sites=$(SEGMENT_SITES_voted);; esac; \
	case $$mode in dqpsk) args="$(SEGMENT_DQPSK)"; gap=$(SEGMENT_GAP_dqpsk);; cpfsk) args="$(SEGMENT_CPFSK)"; gap=$(SEGMENT_GAP_cpfsk);; \
	  *) args="+quick"; gap=$(SEGMENT_GAP_voted);; esac; \
	traffic=$$(( $(SEGMENT_START) + ($$sites + $(SEGMENT_PARTS) - 1) / $(SEGMENT_PARTS) * $$gap + 1200 )); \
	timeout 7200 $(VERIFY_TOP_SITES) $$args +sites=$$kind +sites_sample=$$sample +sites_parts=$(SEGMENT_PARTS) \
	  +sites_part=$$part +sites_gap=$$gap +sites_start=$(SEGMENT_START) +traffic=$$traffic +limit=$$((traffic + 20000)) $$dry \
	  +sites_record=$(SEGMENT_DIR)/$*/record.txt +verilator+quiet > $(SEGMENT_DIR)/$*/run.log 2>&1; \
	echo "segment run $* ended: $$(tail -n 1 $(SEGMENT_DIR)/$*/run.log)"

# One site alone in a run of its own, SEGMENT_ALONE_GAP after the start of the
# flips, to separate an effect that outlasts the gap from the next flip. Each
# entry is KIND.MODE.INDEX, the index counting in the shuffled list of the
# kind (part p of 3 flips indices 58 p on for the loop kind), and the
# golden run of the mode must be there. Outside CI, after inject-top-segments.
SEGMENT_ALONE ?=
SEGMENT_ALONE_GAP ?= 2400
.PHONY: inject-segments-alone $(addprefix inject-alone-,$(SEGMENT_ALONE))

$(addprefix inject-alone-,$(SEGMENT_ALONE)): inject-alone-%:
	@mkdir -p $(SEGMENT_DIR)/alone.$*; set -- $(subst ., ,$*); kind=$$1; mode=$$2; index=$$3; \
	case $$kind in loop) sample=$(SEGMENT_SAMPLE_loop); sites=$(SEGMENT_SITES_loop);; \
	  filter) sample=$(SEGMENT_SAMPLE_filter); sites=$(SEGMENT_SITES_filter);; \
	  *) sample=$(SEGMENT_SAMPLE_voted); sites=$(SEGMENT_SITES_voted);; esac; \
	case $$mode in dqpsk) args="$(SEGMENT_DQPSK)";; cpfsk) args="$(SEGMENT_CPFSK)";; *) args="+quick";; esac; \
	traffic=$$(( $(SEGMENT_START) + $(SEGMENT_ALONE_GAP) )); echo "alone run $* started"; \
	timeout 3600 $(VERIFY_TOP_SITES) $$args +sites=$$kind +sites_sample=$$sample +sites_parts=$$sites +sites_part=$$index \
	  +sites_gap=$(SEGMENT_ALONE_GAP) +sites_start=$(SEGMENT_START) +traffic=$$traffic +sites_record=$(SEGMENT_DIR)/alone.$*/record.txt \
	  +verilator+quiet > $(SEGMENT_DIR)/alone.$*/run.log 2>&1; echo "alone run $* ended: $$(tail -n 1 $(SEGMENT_DIR)/alone.$*/run.log)"

inject-segments-alone: $(VERIFY_TOP_SITES)
	@$(MAKE) --no-print-directory -j$(INJECT_ALL_JOBS) $(addprefix inject-alone-,$(SEGMENT_ALONE)); failed=0; \
	for entry in $(SEGMENT_ALONE); do set -- $$(echo $$entry | tr . ' '); \
	  unit=$$(case $$2 in cpfsk) echo 1;; *) echo 0;; esac); echo "=== $$entry"; \
	  python3 tb/top/upset_segments.py $$1 $(SEGMENT_DIR)/golden.$$2/record.txt $(SEGMENT_DIR)/alone.$$entry/record.txt \
	    --unit $$unit > $(SEGMENT_DIR)/alone.$$entry/check.txt || failed=$$((failed+1)); tail -n 4 $(SEGMENT_DIR)/alone.$$entry/check.txt; \
	done; echo "$$(( $(words $(SEGMENT_ALONE)) - failed )) passed, $$failed failed"; test $$failed -eq 0

segment_parts = $(addprefix $(SEGMENT_DIR)/,$(filter $(1).$(2).%,$(SEGMENT_RUNS)))
segment_records = $(addsuffix /record.txt,$(call segment_parts,$(1),$(2)))

inject-top-segments: model-lib
	$(call run_test,inject-top-segments,$(call build_once,$(VERIFY_TOP_SITES)) && rm -rf $(SEGMENT_DIR) && \
	  $(MAKE) --no-print-directory -j$(INJECT_ALL_JOBS) $(addprefix inject-segment-,$(SEGMENT_RUNS)); \
	  failed=0; for check in "loop dqpsk 0" "filter dqpsk 0" "loop cpfsk 1" "filter cpfsk 1" "voted voted 0"; do \
	    set -- $$check; echo "=== $$1 state in the $$2 run"; \
	    python3 tb/top/upset_segments.py $$1 $(SEGMENT_DIR)/golden.$$2/record.txt \
	      $$(ls $(SEGMENT_DIR)/$$1.$$2.*/record.txt) --unit $$3 | tee $(SEGMENT_DIR)/$$1.$$2.txt || failed=$$((failed+1)); \
	  done; echo "$$((5 - failed)) passed$(comma) $$failed failed"; test $$failed -eq 0)

# Flips of the same bit in two copies, which the vote cannot mask, must change
# an output for every kind of copy cell, outside CI. Without the pairs option
# (INJECT_PAIRS=) every run passes and the target fails.
INJECT_PAIRS ?= +inject_pairs
INJECT_PAIR_KINDS := .sync_reset[ .sync_hold[ interleaver.tmr_copy frames.tmr_copy g_dec[ ctrl.
INJECT_PAIRS_DIR := $(VERIFY_TOP_BUILD)/inject_pairs

inject-top-pairs: $(VERIFY_TOP_INJECT)
	@rm -rf $(INJECT_PAIRS_DIR); mkdir -p $(INJECT_PAIRS_DIR); kind=0; \
	for only in $(INJECT_PAIR_KINDS); do \
	  echo "=== pairs in $$only"; \
	  ( timeout 1200 $(VERIFY_TOP_INJECT) +quick +limit=8000 +inject +inject_period=20 +inject_ram_every=1 \
	      +inject_only=$$only $(INJECT_PAIRS) +verilator+quiet > $(INJECT_PAIRS_DIR)/kind$$kind.log 2>&1 ) & \
	  kind=$$((kind + 1)); \
	done; wait; passed=0; failed=0; kind=0; \
	for only in $(INJECT_PAIR_KINDS); do \
	  log=$(INJECT_PAIRS_DIR)/kind$$kind.log; kind=$$((kind + 1)); \
	  outputs=$$(grep '^tb_modem: FAIL' $$log | grep -vc '^tb_modem: FAIL upsets:'); \
	  if grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $$log && [ $$outputs -gt 0 ]; \
	  then echo "caught $$only: $$outputs checks failed"; grep -m 2 '^tb_modem: FAIL' $$log; passed=$$((passed+1)); \
	  else echo "MISSED $$only: $$(tail -n 1 $$log)"; failed=$$((failed+1)); fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# A double upset on a modulator 0 frequency bit must change transmit channel 0,
# RAM flips that miss the arrays must fail the scrubber count, a copy flop left
# out of the access file or left in a generate block over the copies must fail
# its check, a bit never flipped must fail the coverage merge, a scenario that
# misses a bit or a RAM without a flipped word must fail it too, and a flip
# that costs three frames must fail the segment checks of the loop state and
# of the registers after the voters
selftest-top-inject: $(VERIFY_TOP_INJECT)
	@mkdir -p $(VERIFY_TOP_BUILD)/selftest; passed=0; failed=0; \
	log=$(VERIFY_TOP_BUILD)/selftest/double_upset.log; \
	miss=$(VERIFY_TOP_BUILD)/selftest/ram_miss.log; \
	timeout 900 $(VERIFY_TOP_INJECT) +quick +inject +inject_period=100 +plant=ram_miss +verilator+quiet > $$miss 2>&1 & \
	echo "=== planted fault double_upset"; \
	if timeout 900 $(VERIFY_TOP_INJECT) +quick +inject +inject_period=100 +plant=double_upset +verilator+quiet > $$log 2>&1; \
	then echo "MISSED double_upset"; failed=$$((failed+1)); \
	elif ! grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $$log; \
	then echo "MISSED double_upset, the run did not finish"; failed=$$((failed+1)); \
	elif grep 'planted double upset on' $$log && grep 'FAIL transmit channel 0' $$log; \
	then echo "caught double_upset"; passed=$$((passed+1)); \
	else grep -m 4 'FAIL' $$log; echo "MISSED double_upset, another check failed"; failed=$$((failed+1)); fi; \
	wait; echo "=== planted fault ram_miss"; \
	if grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $$miss && grep 'FAIL upsets: .* 0 corrected' $$miss; \
	then echo "caught ram_miss"; passed=$$((passed+1)); \
	else grep -m 4 'FAIL' $$miss; tail -n 1 $$miss; echo "MISSED ram_miss"; failed=$$((failed+1)); fi; \
	echo "=== planted fault access_file"; \
	grep -v '"sync_hold"' tb/top/inject.vlt > $(VERIFY_TOP_BUILD)/selftest/inject_planted.vlt; \
	if python3 tb/top/check_inject_map.py rtl $(VERIFY_TOP_BUILD)/selftest/inject_planted.vlt | grep 'FAIL sync_bit'; \
	then echo "caught access_file"; passed=$$((passed+1)); else echo "MISSED access_file"; failed=$$((failed+1)); fi; \
	echo "=== planted fault generate_flop"; \
	rm -rf $(VERIFY_TOP_BUILD)/selftest/rtl_planted; cp -r rtl $(VERIFY_TOP_BUILD)/selftest/rtl_planted; \
	printf 'module planted (input logic clk, input logic [2:0] d, output logic [2:0] q);\n  for (genvar k = 0; k < 3; k++) begin : g_copy\n    always_ff @(posedge clk)\n      q[k] <= d[k];\n  end\nendmodule\n' \
	  > $(VERIFY_TOP_BUILD)/selftest/rtl_planted/planted.sv; \
	if python3 tb/top/check_inject_map.py $(VERIFY_TOP_BUILD)/selftest/rtl_planted tb/top/inject.vlt | grep 'FAIL planted.g_copy'; \
	then echo "caught generate_flop"; passed=$$((passed+1)); else echo "MISSED generate_flop"; failed=$$((failed+1)); fi; \
	echo "=== planted fault coverage"; \
	mkdir -p $(VERIFY_TOP_BUILD)/selftest/coverage; \
	printf '1 passed, 0 failed\n' > $(VERIFY_TOP_BUILD)/selftest/coverage/run.log; \
	printf 'bit 1 top a.tmr_copy0.state[0]\nbit 0 top a.tmr_copy1.state[0]\n' > $(VERIFY_TOP_BUILD)/selftest/coverage/record.txt; \
	if python3 tb/top/inject_coverage.py $(VERIFY_TOP_BUILD)/selftest/coverage | grep 'FAIL coverage'; \
	then echo "caught coverage"; passed=$$((passed+1)); else echo "MISSED coverage"; failed=$$((failed+1)); fi; \
	echo "=== planted fault scenario_coverage"; \
	for run in a.all b.all; do mkdir -p $(VERIFY_TOP_BUILD)/selftest/scenarios/$$run; \
	  printf '1 passed, 0 failed\n' > $(VERIFY_TOP_BUILD)/selftest/scenarios/$$run/run.log; done; \
	printf 'bit 1 top a.tmr_copy0.state[0] 1\nbit 1 top a.tmr_copy1.state[0] 1\nram 3 control ctrl.r 3\n' \
	  > $(VERIFY_TOP_BUILD)/selftest/scenarios/a.all/record.txt; \
	printf 'bit 2 top a.tmr_copy0.state[0] 2\nbit 0 top a.tmr_copy1.state[0] 0\nram 0 control ctrl.r 0\n' \
	  > $(VERIFY_TOP_BUILD)/selftest/scenarios/b.all/record.txt; \
	if python3 tb/top/inject_coverage.py $(VERIFY_TOP_BUILD)/selftest/scenarios/a.all $(VERIFY_TOP_BUILD)/selftest/scenarios/b.all \
	  | grep 'FAIL scenario b: 1 of 2'; \
	then echo "caught scenario_coverage"; passed=$$((passed+1)); else echo "MISSED scenario_coverage"; failed=$$((failed+1)); fi; \
	echo "=== planted fault ram_coverage"; \
	if python3 tb/top/inject_coverage.py $(VERIFY_TOP_BUILD)/selftest/scenarios/b.all | grep 'FAIL RAM coverage: 1 of 1'; \
	then echo "caught ram_coverage"; passed=$$((passed+1)); else echo "MISSED ram_coverage"; failed=$$((failed+1)); fi; \
	echo "=== planted fault segment_loss"; \
	cases=$(VERIFY_TOP_BUILD)/selftest/segments; rm -rf $$cases; python3 tb/top/segment_cases.py $$cases; \
	if python3 tb/top/upset_segments.py loop $$cases/golden/record.txt $$cases/clean/record.txt | grep 'ok   0 of 3 flips' && \
	   ! python3 tb/top/upset_segments.py loop $$cases/golden/record.txt $$cases/lost/record.txt > $$cases/lost.txt && \
	   grep 'BREACH .* 3 frames lost on carrier 0 (0:5,6,7)' $$cases/lost.txt; \
	then echo "caught segment_loss"; passed=$$((passed+1)); else echo "MISSED segment_loss"; failed=$$((failed+1)); fi; \
	echo "=== planted fault voted_change"; \
	if ! python3 tb/top/upset_segments.py voted $$cases/golden/record.txt $$cases/lost/record.txt > $$cases/voted.txt && \
	   grep 'CHANGED .* 3 frames lost' $$cases/voted.txt; \
	then echo "caught voted_change"; passed=$$((passed+1)); else echo "MISSED voted_change"; failed=$$((failed+1)); fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Transceiver control port model against its own driver
TRX_SPI_BENCH := $(VERIFY_TOP_BUILD)/trx_spi/tb_trx_spi
TEST_TARGETS += test-trx-spi-model
SELFTEST_TARGETS += selftest-trx-spi-model
.PHONY: test-trx-spi-model selftest-trx-spi-model

$(TRX_SPI_BENCH): tb/top/trx_spi.sv tb/top/tb_trx_spi.sv
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_trx_spi -Mdir $(@D)/obj -o $@ \
	  $(addprefix $(CURDIR)/,$^) > $(@D)/build.log 2>&1 || { grep -E "%Error" $(@D)/build.log | head -20; exit 1; }

# Good transfers pass, and every bad mode, length, order and rate is reported
test-trx-spi-model:
	$(call run_test,test-trx-spi-model,$(call build_once,$(TRX_SPI_BENCH)) && timeout 120 $(TRX_SPI_BENCH))

# Two writes sent in the wrong order must fail the run
selftest-trx-spi-model: $(TRX_SPI_BENCH)
	@if timeout 120 $(TRX_SPI_BENCH) +plant=order > $(VERIFY_TOP_BUILD)/trx_spi/plant.log 2>&1; then \
	  echo "MISSED writes out of order passed"; echo "0 passed, 1 failed"; exit 1; \
	elif grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $(VERIFY_TOP_BUILD)/trx_spi/plant.log; then \
	  grep -m 2 "where the script has" $(VERIFY_TOP_BUILD)/trx_spi/plant.log; echo "caught writes out of order"; echo "1 passed, 0 failed"; \
	else echo "MISSED writes out of order, the run did not finish"; echo "0 passed, 1 failed"; exit 1; fi

# Flash model, boot model and an update cut after and during every step, driven by a bench station
FLASH_BOOT_BENCH := $(VERIFY_TOP_BUILD)/flash_boot/tb_flash_boot
FLASH_BOOT_PLANTS := preamble_first boot_address corrupt_preamble
TEST_TARGETS += test-flash-boot-model
SELFTEST_TARGETS += selftest-flash-boot-model
.PHONY: test-flash-boot-model selftest-flash-boot-model

$(FLASH_BOOT_BENCH): tb/top/ecp5_boot_pkg.sv tb/top/spi_flash.sv tb/top/tb_flash_boot.sv
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_flash_boot -Mdir $(@D)/obj -o $@ \
	  $(addprefix $(CURDIR)/,$^) > $(@D)/build.log 2>&1 || { grep -E "%Error" $(@D)/build.log | head -20; exit 1; }

test-flash-boot-model:
	$(call run_test,test-flash-boot-model,$(call build_once,$(FLASH_BOOT_BENCH)) && timeout 300 $(FLASH_BOOT_BENCH))

# The preamble page programmed first, a primary booting the golden image on a
# reboot and a new image with a broken preamble must each fail the run
selftest-flash-boot-model: $(FLASH_BOOT_BENCH)
	@passed=0; failed=0; for plant in $(FLASH_BOOT_PLANTS); do \
	  log=$(VERIFY_TOP_BUILD)/flash_boot/plant_$$plant.log; echo "=== planted fault $$plant"; \
	  if timeout 300 $(FLASH_BOOT_BENCH) +plant=$$plant > $$log 2>&1; then echo "MISSED $$plant"; failed=$$((failed+1)); \
	  elif grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $$log; then grep -m 2 'FAIL' $$log; echo "caught $$plant"; passed=$$((passed+1)); \
	  else echo "MISSED $$plant, the run did not finish"; failed=$$((failed+1)); fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# PRBS from modulator 0 through the digital loopback into decoder 0, with bit errors planted at known payload bits
LOOPBACK_BENCH := $(VERIFY_TOP_BUILD)/loopback/tb_loopback
LOOPBACK_SOURCES := tb/io/ecp5_models.sv tb/top/trx_model.sv tb/top/trx_spi.sv tb/top/maint_master.sv tb/top/tb_loopback.sv
TEST_TARGETS += test-top-loopback
SELFTEST_TARGETS += selftest-top-loopback
.PHONY: test-top-loopback selftest-top-loopback

$(LOOPBACK_BENCH): $(LOOPBACK_SOURCES) $(MODEM_RTL) $(MODEM_VLT)
	@mkdir -p $(@D)
	verilator $(call bench_binary,tb_loopback) --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_loopback -Mdir $(@D)/obj -o $@ -j 4 \
	  $(MODEM_VLT) $(addprefix $(CURDIR)/,$(LOOPBACK_SOURCES) $(MODEM_RTL)) \
	  > $(@D)/build.log 2>&1 || { grep -E "%Error" $(@D)/build.log | head -20; exit 1; }

test-top-loopback:
	$(call run_test,test-top-loopback,$(call build_once,$(LOOPBACK_BENCH)) && timeout 900 $(LOOPBACK_BENCH) +verilator+quiet)

# An expected error count one higher than planted must fail the run
selftest-top-loopback: $(LOOPBACK_BENCH)
	@log=$(VERIFY_TOP_BUILD)/loopback/plant.log; \
	if timeout 900 $(LOOPBACK_BENCH) +plant=off_by_one +verilator+quiet > $$log 2>&1; then \
	  echo "MISSED count off by one passed"; echo "0 passed, 1 failed"; exit 1; \
	elif grep 'FAIL one error: 1 errors counted' $$log; then echo "caught count off by one"; echo "1 passed, 0 failed"; \
	else grep -m 3 FAIL $$log; echo "MISSED count off by one, another check failed"; echo "0 passed, 1 failed"; exit 1; fi

# Flash update through the controller's registers with the flash and boot models, every cut booted
FLASH_UPDATE_BENCH := $(VERIFY_TOP_BUILD)/flash_update/tb_flash_update
FLASH_UPDATE_SOURCES := tb/io/ecp5_models.sv tb/top/ecp5_boot_pkg.sv tb/top/spi_flash.sv tb/top/trx_model.sv \
  tb/top/trx_spi.sv tb/top/tb_flash_update.sv
FLASH_UPDATE_PLANTS := preamble_first boot_address
TEST_TARGETS += test-top-flash-update
SELFTEST_TARGETS += selftest-top-flash-update
.PHONY: test-top-flash-update test-top-flash-update-long selftest-top-flash-update

$(FLASH_UPDATE_BENCH): $(FLASH_UPDATE_SOURCES) $(MODEM_RTL) $(MODEM_VLT)
	@mkdir -p $(@D)
	verilator $(call bench_binary,tb_flash_update) --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_flash_update -Mdir $(@D)/obj -o $@ -j 4 \
	  $(MODEM_VLT) $(addprefix $(CURDIR)/,$(FLASH_UPDATE_SOURCES) $(MODEM_RTL)) \
	  > $(@D)/build.log 2>&1 || { grep -E "%Error" $(@D)/build.log | head -20; exit 1; }

# The same bench with the copy flops and protected RAMs writable, for the upset injection
FLASH_UPDATE_INJECT := $(VERIFY_TOP_BUILD)/flash_update_inject/tb_flash_update

$(FLASH_UPDATE_INJECT): $(FLASH_UPDATE_SOURCES) tb/top/upsets.cpp tb/top/upsets.hpp tb/top/inject.vlt $(MODEM_RTL) $(MODEM_VLT)
	@mkdir -p $(@D)
	verilator $(call bench_binary,tb_flash_update) --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_flash_update -Mdir $(@D)/obj -o $@ -j 4 \
	  -DUPSETS -CFLAGS "-std=c++17 -O2" $(MODEM_VLT) tb/top/inject.vlt \
	  $(addprefix $(CURDIR)/,$(FLASH_UPDATE_SOURCES) $(MODEM_RTL) tb/top/upsets.cpp) \
	  > $(@D)/build.log 2>&1 || { grep -E "%Error|error:" $(@D)/build.log | head -20; exit 1; }

# A reduced image of 15 frames (10 pages) in CI
test-top-flash-update:
	$(call run_test,test-top-flash-update,$(call build_once,$(FLASH_UPDATE_BENCH)) && \
	  timeout 900 $(FLASH_UPDATE_BENCH) +verilator+quiet)

# An image of 120 frames (69 pages), outside CI
test-top-flash-update-long:
	$(call run_test,test-top-flash-update-long,$(call build_once,$(FLASH_UPDATE_BENCH)) && \
	  timeout 3600 $(FLASH_UPDATE_BENCH) +frames=120 +verilator+quiet)

# The preamble page programmed first and a primary booting the golden image on a reboot must each fail
selftest-top-flash-update: $(FLASH_UPDATE_BENCH)
	@passed=0; failed=0; for plant in $(FLASH_UPDATE_PLANTS); do \
	  log=$(VERIFY_TOP_BUILD)/flash_update/plant_$$plant.log; echo "=== planted fault $$plant"; \
	  if timeout 900 $(FLASH_UPDATE_BENCH) +plant=$$plant +verilator+quiet > $$log 2>&1; then echo "MISSED $$plant"; failed=$$((failed+1)); \
	  elif case $$plant in preamble_first) grep 'FAIL cut after page 200100: golden, expected golden, slot holds' $$log;; \
	       *) grep 'FAIL reboot from the new primary loads golden' $$log;; esac; then echo "caught $$plant"; passed=$$((passed+1)); \
	  else grep -m 3 'FAIL' $$log; echo "MISSED $$plant, its own check did not fail"; failed=$$((failed+1)); fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Carrier modes per antenna and modulator modes, bit-exact against the model.
# Letters q, s and f are DQPSK, DS-DQPSK and CPFSK, rate codes 2 M / 2^code.
TOP_MODES_SHORT := +quick +modes=qfqf +tx_modes=fs +traffic=3000
TOP_MODES_DS := +quick +modes=qfsq +tx_modes=sq +traffic=3000
TOP_MODES_DS32 := +quick +modes=qfsq +chips=32 +code=9E3779B9 +tx_modes=sq +traffic=4000 +min_frames=1
TOP_MODES_SLOW := +quick +modes=qfqq +rate=4 +tx_modes=fq +tx_rate=4 +traffic=8000 +min_frames=1
TOP_SLIP := +quick +slip_pair=2 +slip_bits=1
TEST_TARGETS += test-top-modes test-top-modes-ds test-top-modes-ds32 test-top-modes-slow test-top-slip
SELFTEST_TARGETS += selftest-top-modes
.PHONY: test-top-modes test-top-modes-ds test-top-modes-ds32 test-top-modes-slow test-top-slip test-top-modes-matrix selftest-top-modes

# CPFSK on carriers 1 and 3, modulators in CPFSK and DS-DQPSK, at 2 Msym/s
test-top-modes: test-model-lib
	$(call run_test,test-top-modes,$(call build_once,$(VERIFY_TOP_BENCH)) && timeout 600 $(VERIFY_TOP_BENCH) $(TOP_MODES_SHORT) +verilator+quiet)

# DS-DQPSK on carrier 2 at 2 Mchip/s with 8 chips
test-top-modes-ds: test-model-lib
	$(call run_test,test-top-modes-ds,$(call build_once,$(VERIFY_TOP_BENCH)) && timeout 600 $(VERIFY_TOP_BENCH) $(TOP_MODES_DS) +verilator+quiet)

# DS-DQPSK on carrier 2 at 2 Mchip/s with 32 chips
test-top-modes-ds32: test-model-lib
	$(call run_test,test-top-modes-ds32,$(call build_once,$(VERIFY_TOP_BENCH)) && timeout 600 $(VERIFY_TOP_BENCH) $(TOP_MODES_DS32) +verilator+quiet)

# CPFSK on carrier 1, DQPSK on the others, and both modulators at 125 ksym/s
test-top-modes-slow: test-model-lib
	$(call run_test,test-top-modes-slow,$(call build_once,$(VERIFY_TOP_BENCH)) && timeout 900 $(VERIFY_TOP_BENCH) $(TOP_MODES_SLOW) +verilator+quiet)

# Pair 2 slips by one bit in mid-traffic
test-top-slip: test-model-lib
	$(call run_test,test-top-slip,$(call build_once,$(VERIFY_TOP_BENCH)) && timeout 600 $(VERIFY_TOP_BENCH) $(TOP_SLIP) +verilator+quiet)

# Every rate code with all three carrier modes, and each modulator mode at
# every rate, three runs at a time, outside CI. Each entry is carrier modes,
# rate code and modulator modes, and each run has 2 ms of traffic per 2 Msym/s
# frame time, 32 ms at the lowest rate.
TOP_MATRIX_DIR := $(VERIFY_TOP_BUILD)/matrix
comma := ,
TOP_MATRIX_RUNS ?= qfsq:0:sf qfsq:1:fq qfsq:2:qs qfsq:3:sf qfsq:4:fs

test-top-modes-matrix: model-lib
	$(call run_test,test-top-modes-matrix,$(call build_once,$(VERIFY_TOP_BENCH)) && rm -rf $(TOP_MATRIX_DIR) && \
	  mkdir -p $(TOP_MATRIX_DIR) && printf '%s\n' $(TOP_MATRIX_RUNS) | xargs -P 3 -I RUN bash -c ' \
	    IFS=: read modes rate transmit <<< RUN; traffic=$$((2000 << rate)); \
	    timeout 7200 $(VERIFY_TOP_BENCH) +quick +modes=$$modes +rate=$$rate +tx_modes=$$transmit +tx_rate=$$rate \
	      +traffic=$$traffic +min_frames=3 +limit=$$((traffic + 20000)) +verilator+quiet > $(TOP_MATRIX_DIR)/RUN.log 2>&1; \
	    echo "RUN: $$(tail -n 1 $(TOP_MATRIX_DIR)/RUN.log)"' ; \
	  passed=0; failed=0; for run in $(TOP_MATRIX_RUNS); do \
	    if grep -q '^[0-9]* passed. 0 failed$$' $(TOP_MATRIX_DIR)/$$run.log; then passed=$$((passed+1)); \
	    else failed=$$((failed+1)); echo "FAIL $$run"; grep -m 3 FAIL $(TOP_MATRIX_DIR)/$$run.log; fi; \
	  done; echo "$$passed passed$(comma) $$failed failed"; test $$failed -eq 0)

# A demodulator left in DQPSK for a CPFSK carrier, a model modulator one rate
# code off, a slip of zero bits and a demodulator CODE_LENGTH one chip short of
# the 32-chip code must each fail their own check
selftest-top-modes: $(VERIFY_TOP_BENCH)
	@mkdir -p $(VERIFY_TOP_BUILD)/selftest; passed=0; failed=0; dir=$(VERIFY_TOP_BUILD)/selftest; \
	timeout 600 $(VERIFY_TOP_BENCH) $(TOP_MODES_SHORT) +plant=mode_register +verilator+quiet > $$dir/mode_register.log 2>&1 & \
	timeout 600 $(VERIFY_TOP_BENCH) $(TOP_MODES_SHORT) +plant=tx_rate +verilator+quiet > $$dir/tx_rate.log 2>&1 & \
	timeout 600 $(VERIFY_TOP_BENCH) $(TOP_SLIP) +plant=no_slip +verilator+quiet > $$dir/no_slip.log 2>&1 & \
	timeout 600 $(VERIFY_TOP_BENCH) $(TOP_MODES_DS32) +plant=code_length +verilator+quiet > $$dir/code_length.log 2>&1 & \
	wait; for plant in mode_register tx_rate no_slip code_length; do \
	  log=$$dir/$$plant.log; echo "=== planted fault $$plant"; \
	  case $$plant in mode_register|code_length) pattern='FAIL soft bits equal the model';; \
	    tx_rate) pattern='FAIL transmit channel 1:';; *) pattern='FAIL slip of pair 2 by 0 bits detected';; esac; \
	  if ! grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $$log; then echo "MISSED $$plant, the run did not finish"; failed=$$((failed+1)); \
	  elif grep "$$pattern" $$log; then echo "caught $$plant"; passed=$$((passed+1)); \
	  else grep -m 3 FAIL $$log; echo "MISSED $$plant, its own check did not fail"; failed=$$((failed+1)); fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# The data clock stopped in mid-traffic and restarted at another phase. A stop
# of 100 us is a lost clock and is relocked, one of 1 us is below the 4 us
# threshold and must pass unnoticed. The 5 ms stop runs outside CI.
TOP_LOSTCLK := +quick +rxclk_stop_ns=100000 +rxclk_phase_ps=2900 +rxclk_stop_in_frame=1
TOP_LOSTCLK_GLITCH := +quick +rxclk_stop_ns=1000 +rxclk_phase_ps=1300
TOP_LOSTCLK_LONG := +quick +rxclk_stop_ns=5000000 +rxclk_phase_ps=5200 +seed=2
TEST_TARGETS += test-top-lostclk test-top-lostclk-glitch
SELFTEST_TARGETS += selftest-top-lostclk
.PHONY: test-top-lostclk test-top-lostclk-glitch test-top-lostclk-glitch-lengths test-top-lostclk-long selftest-top-lostclk

test-top-lostclk: test-model-lib
	$(call run_test,test-top-lostclk,$(call build_once,$(VERIFY_TOP_BENCH)) && timeout 600 $(VERIFY_TOP_BENCH) $(TOP_LOSTCLK) +verilator+quiet)

test-top-lostclk-glitch: test-model-lib
	$(call run_test,test-top-lostclk-glitch,$(call build_once,$(VERIFY_TOP_BENCH)) && timeout 600 $(VERIFY_TOP_BENCH) $(TOP_LOSTCLK_GLITCH) +verilator+quiet)

# Stops of 0.46, 2.0 and 2.9 us below the threshold, outside CI
TOP_GLITCH_LENGTHS := 460 2000 2900
TOP_GLITCH_DIR := $(VERIFY_TOP_BUILD)/glitch
top_glitch_runs = mkdir -p $(TOP_GLITCH_DIR) && failed=0 && for ns in $(TOP_GLITCH_LENGTHS); do \
  timeout 900 $(VERIFY_TOP_BENCH) +quick +rxclk_stop_ns=$$ns +rxclk_phase_ps=1300 +seed=3 +verilator+quiet > $(TOP_GLITCH_DIR)/stop$$ns.log 2>&1 || failed=$$((failed + 1)); \
  echo "stop of $$ns ns: $$(tail -n 1 $(TOP_GLITCH_DIR)/stop$$ns.log)"; done && \
  echo "$$(( $(words $(TOP_GLITCH_LENGTHS)) - failed )) passed, $$failed failed" && test $$failed -eq 0

test-top-lostclk-glitch-lengths: model-lib
	$(call run_test,test-top-lostclk-glitch-lengths,$(call build_once,$(VERIFY_TOP_BENCH)) && $(top_glitch_runs))

test-top-lostclk-long: model-lib
	$(call run_test,test-top-lostclk-long,$(call build_once,$(VERIFY_TOP_BENCH)) && timeout 1800 $(VERIFY_TOP_BENCH) $(TOP_LOSTCLK_LONG) +verilator+quiet)

# A transmitter seen enabled through the loss, a down-converter frequency
# changed after the relock and one RS422 bit too few allowed to the frames in
# progress at the loss must each fail their own check
selftest-top-lostclk: $(VERIFY_TOP_BENCH)
	@mkdir -p $(VERIFY_TOP_BUILD)/selftest; passed=0; failed=0; dir=$(VERIFY_TOP_BUILD)/selftest; \
	timeout 600 $(VERIFY_TOP_BENCH) $(TOP_LOSTCLK) +plant=tx_enable +verilator+quiet > $$dir/tx_enable.log 2>&1 & \
	timeout 600 $(VERIFY_TOP_BENCH) $(TOP_LOSTCLK) +plant=relock_config +verilator+quiet > $$dir/relock_config.log 2>&1 & \
	timeout 600 $(VERIFY_TOP_BENCH) $(TOP_LOSTCLK) +plant=tc_finish +verilator+quiet > $$dir/tc_finish.log 2>&1 & \
	wait; for plant in tx_enable relock_config tc_finish; do \
	  log=$$dir/$$plant.log; echo "=== planted fault $$plant"; \
	  case $$plant in tx_enable) pattern='FAIL transmitter disabled from the loss';; \
	    tc_finish) pattern='FAIL RS422 outputs quiet once';; \
	    *) pattern='FAIL after the stop: down-converter 1 frequency';; esac; \
	  if ! grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $$log; then echo "MISSED $$plant, the run did not finish"; failed=$$((failed+1)); \
	  elif grep "$$pattern" $$log; then echo "caught $$plant"; passed=$$((passed+1)); \
	  else grep -m 3 FAIL $$log; echo "MISSED $$plant, its own check did not fail"; failed=$$((failed+1)); fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# PRBS through the digital loopback at the pins only, on the RTL and on the synthesized netlist
SMOKE_BUILD := $(VERIFY_TOP_BUILD)/smoke
SMOKE_BENCH := $(SMOKE_BUILD)/rtl/tb_smoke
SMOKE_SOURCES := tb/io/ecp5_models.sv tb/top/trx_model.sv tb/top/trx_spi.sv tb/top/maint_master.sv tb/top/tb_smoke.sv
TEST_TARGETS += test-top-smoke
SELFTEST_TARGETS += selftest-top-smoke
.PHONY: test-top-smoke test-top-smoke-netlist selftest-top-smoke selftest-top-smoke-netlist

$(SMOKE_BENCH): $(SMOKE_SOURCES) $(MODEM_RTL) $(MODEM_VLT)
	@mkdir -p $(@D)
	verilator $(call bench_binary,tb_smoke) --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_smoke -Mdir $(@D)/obj -o $@ -j 4 \
	  $(MODEM_VLT) $(addprefix $(CURDIR)/,$(SMOKE_SOURCES) $(MODEM_RTL)) \
	  > $(@D)/build.log 2>&1 || { grep -E "%Error" $(@D)/build.log | head -20; exit 1; }

test-top-smoke:
	$(call run_test,test-top-smoke,$(call build_once,$(SMOKE_BENCH)) && timeout 1200 $(SMOKE_BENCH) +verilator+quiet)

# A down-converter tuned one carrier away must fail the run
SMOKE_PLANT = log=$(2); \
	if timeout $(3) $(1) +plant=off_tune +frames=4 +limit=$(4) +verilator+quiet > $$log 2>&1; then \
	  echo "MISSED off-tune down-converter passed"; echo "0 passed, 1 failed"; exit 1; \
	elif grep 'FAIL PRBS checker locked' $$log; then echo "caught off-tune down-converter"; echo "1 passed, 0 failed"; \
	else grep -m 3 FAIL $$log; echo "MISSED off-tune down-converter, another check failed"; echo "0 passed, 1 failed"; exit 1; fi

selftest-top-smoke: $(SMOKE_BENCH)
	@$(call SMOKE_PLANT,$(SMOKE_BENCH),$(SMOKE_BUILD)/rtl/plant.log,1200,8000)

# The netlist of test-fit flattened through the ECP5 cell models of Yosys into
# gates, flops and small RAMs, with bench models of the block RAM and the
# multiplier, outside CI
SMOKE_NETLIST := $(SMOKE_BUILD)/netlist/modem_netlist.v
SMOKE_GATES := $(SMOKE_BUILD)/netlist/modem_gates.v
SMOKE_NETLIST_BENCH := $(SMOKE_BUILD)/netlist/tb_smoke
ECP5_SIM_DIR := $(shell yosys-config --datdir 2>/dev/null)/ecp5
SMOKE_FLOPS = select -count t:\$$_DFF_P_ t:\$$_DFF_PP0_ t:\$$_DFF_PP1_ t:\$$_DFFE_* t:\$$_SDFF*

# The carry chain ends that the flow leaves open come out as constant carry
# outputs, which Verilator refuses, so they are written unconnected.
$(SMOKE_NETLIST): $(FLOW_BUILD)/modem.json
	@mkdir -p $(@D)
	yosys -q -p "read_json $<; write_verilog -noattr $@.tmp"
	sed "s/\.COUT(1'hx)/.COUT()/" $@.tmp > $@
	rm $@.tmp

# Keep every flop of a TRELLIS_FF model, because opt_clean would drop the few
# whose outputs reach no pin, and check that their count is unchanged. The
# flops that proc makes for the write ports of TRELLIS_DPR16X4 are unused and go.
$(SMOKE_GATES): $(SMOKE_NETLIST)
	@test -f $(ECP5_SIM_DIR)/common_sim.vh && test -f $(ECP5_SIM_DIR)/ccu2c_sim.vh || \
	  { echo "Yosys ECP5 cell models not found in $(ECP5_SIM_DIR)"; exit 1; }
	@echo "=== flatten the netlist through the cell models"
	yosys -q -l $(@D)/gates.log -p "read_verilog $<; \
	  read_verilog -noblackbox $(ECP5_SIM_DIR)/common_sim.vh $(ECP5_SIM_DIR)/ccu2c_sim.vh; hierarchy -top modem_top; \
	  tee -q -o $(@D)/cells_mapped.txt select -count t:*TRELLIS_FF; setattr -mod -unset keep_hierarchy; proc; \
	  setattr -set keep 1 *TRELLIS_FF/t:\$$dff *TRELLIS_FF/t:\$$adff; flatten; \
	  select -assert-none t:LUT4 t:LUT2 t:CCU2C t:TRELLIS_FF t:TRELLIS_DPR16X4; \
	  techmap; opt_expr -mux_bool -fine; opt_clean -purge; tee -q -o $(@D)/gates_stat.txt stat; \
	  tee -q -o $(@D)/cells_gates.txt $(SMOKE_FLOPS); rename -hide w:* x:* %d; splitnets; write_verilog -noattr $@.tmp"
	@mapped=$$(grep -o '[0-9]* objects' $(@D)/cells_mapped.txt | cut -d' ' -f1); \
	gates=$$(grep -o '[0-9]* objects' $(@D)/cells_gates.txt | cut -d' ' -f1); \
	echo "$$mapped TRELLIS_FF cells, $$gates flops after flattening"; \
	test -n "$$mapped" && test "$$mapped" = "$$gates" || { echo "FAIL flop count changed"; exit 1; }
	mv $@.tmp $@

# Verilator keeps the C++ small with output splitting and compiles at -O1.
# Functions are not split further (--output-split-cfuncs), because a split
# part of the bench's main initial block lost its fork variable in the C++.
$(SMOKE_NETLIST_BENCH): $(SMOKE_GATES) $(SMOKE_SOURCES) tb/top/ecp5_netlist_models.sv
	@mkdir -p $(@D)
	@echo "=== verilate the gate netlist"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_smoke -Mdir $(@D)/obj -o $@ \
	  -j 4 --build-jobs 4 --output-split 20000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
	  $(addprefix $(CURDIR)/,tb/top/ecp5_netlist_models.sv $(SMOKE_SOURCES)) $(SMOKE_GATES) \
	  > $(@D)/build.log 2>&1 || { grep -E "%Error|error:" $(@D)/build.log | head -20; exit 1; }

test-top-smoke-netlist:
	$(call run_test,test-top-smoke-netlist,$(call build_once,$(FLOW_BUILD)/modem.json) && \
	  $(call build_once,$(SMOKE_NETLIST_BENCH)) && timeout 5400 stdbuf -oL $(SMOKE_NETLIST_BENCH) +verilator+quiet)

# The netlist runs about 2 us of design time per second, so the planted run
# of 8 ms takes about an hour.
selftest-top-smoke-netlist: $(SMOKE_NETLIST_BENCH)
	@$(call SMOKE_PLANT,$(SMOKE_NETLIST_BENCH),$(SMOKE_BUILD)/netlist/plant.log,5400,8000)

# The block RAM model against the RAM shapes of the image after synth_ecp5
MODEL_CHECK_BUILD := $(SMOKE_BUILD)/ram_shapes
TEST_TARGETS += test-netlist-models
SELFTEST_TARGETS += selftest-netlist-models
.PHONY: test-netlist-models selftest-netlist-models

$(MODEL_CHECK_BUILD)/ram_shapes.v: tb/top/ram_shapes.sv
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_slang --unroll-limit 1048576 $<; synth_ecp5 -top ram_shapes; write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# $(1) block RAM model, $(2) output folder
RAM_SHAPES_BENCH = mkdir -p $(2) && printf '`include "common_sim.vh"\n`include "ccu2c_sim.vh"\n' > $(2)/yosys_cells.v && \
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_ram_shapes -Mdir $(2)/obj -o $(2)/tb_ram_shapes \
  -I$(ECP5_SIM_DIR) $(2)/yosys_cells.v $(1) $(MODEL_CHECK_BUILD)/ram_shapes.v $(CURDIR)/tb/top/tb_ram_shapes.sv \
  > $(2)/build.log 2>&1 || { grep -E "%Error" $(2)/build.log | head -20; exit 1; }

test-netlist-models:
	$(call run_test,test-netlist-models,$(call build_once,$(MODEL_CHECK_BUILD)/ram_shapes.v) && \
	  $(call RAM_SHAPES_BENCH,$(CURDIR)/tb/top/ecp5_netlist_models.sv,$(MODEL_CHECK_BUILD)/good) && \
	  $(MODEL_CHECK_BUILD)/good/tb_ram_shapes)

# Narrow words laid over the parity bits must fail the check
selftest-netlist-models: $(MODEL_CHECK_BUILD)/ram_shapes.v
	@mkdir -p $(MODEL_CHECK_BUILD)/plant
	@sed 's/return 9 \* ((data_bit \/ 8) % 2) + data_bit % 8;/return data_bit % 16;/' tb/top/ecp5_netlist_models.sv \
	  > $(MODEL_CHECK_BUILD)/plant/ecp5_netlist_models.sv
	@if cmp -s tb/top/ecp5_netlist_models.sv $(MODEL_CHECK_BUILD)/plant/ecp5_netlist_models.sv; then \
	  echo "MISSED the line to plant is not in tb/top/ecp5_netlist_models.sv"; echo "0 passed, 1 failed"; exit 1; fi
	@$(call RAM_SHAPES_BENCH,$(MODEL_CHECK_BUILD)/plant/ecp5_netlist_models.sv,$(MODEL_CHECK_BUILD)/plant)
	@if $(MODEL_CHECK_BUILD)/plant/tb_ram_shapes > $(MODEL_CHECK_BUILD)/plant/run.log 2>&1; then \
	  echo "MISSED narrow words over parity bits passed"; echo "0 passed, 1 failed"; exit 1; \
	elif grep -m 2 "FAIL" $(MODEL_CHECK_BUILD)/plant/run.log; then echo "caught narrow words over parity bits"; echo "1 passed, 0 failed"; \
	else tail -3 $(MODEL_CHECK_BUILD)/plant/run.log; echo "MISSED, the run did not finish"; echo "0 passed, 1 failed"; exit 1; fi

# Each unit reset alone in mid-traffic with a write from the first ctrl cycle
# after it, the control domain reset three times with a first-cycle access to
# the SPI sequencer, the flash controller and the count bank, and a flash
# update and SPI script over the maintenance port beside traffic. The
# modulator reset has a run of its own, so that each run stays short.
TOP_UNIT_RESETS := +quick +unit_resets=dmkp
TOP_MODULATOR_RESET := +quick +unit_resets=t
TOP_CTRL_RESETS := +quick +ctrl_resets
TOP_MAINTENANCE := +quick +maintenance
TOP_MAINTENANCE_LONG := +quick +maintenance +flash_pages=8 +seed=2 +traffic=1000
TEST_TARGETS += test-top-unit-resets test-top-modulator-reset test-top-ctrl-resets test-top-maintenance
SELFTEST_TARGETS += selftest-top-resets
.PHONY: test-top-unit-resets test-top-modulator-reset test-top-ctrl-resets test-top-maintenance
.PHONY: test-top-maintenance-long test-top-unit-resets-all selftest-top-resets

test-top-unit-resets: test-model-lib
	$(call run_test,test-top-unit-resets,$(call build_once,$(VERIFY_TOP_BENCH)) && timeout 600 $(VERIFY_TOP_BENCH) $(TOP_UNIT_RESETS) +verilator+quiet)

test-top-modulator-reset: test-model-lib
	$(call run_test,test-top-modulator-reset,$(call build_once,$(VERIFY_TOP_BENCH)) && timeout 600 $(VERIFY_TOP_BENCH) $(TOP_MODULATOR_RESET) +verilator+quiet)

test-top-ctrl-resets: test-model-lib
	$(call run_test,test-top-ctrl-resets,$(call build_once,$(VERIFY_TOP_BENCH)) && timeout 600 $(VERIFY_TOP_BENCH) $(TOP_CTRL_RESETS) +verilator+quiet)

# Every unit of the register map reset alone in turn, outside CI
test-top-unit-resets-all: model-lib
	$(call run_test,test-top-unit-resets-all,$(call build_once,$(VERIFY_TOP_BENCH)) && timeout 3600 $(VERIFY_TOP_BENCH) +quick +unit_resets=a +verilator+quiet)

test-top-maintenance: test-model-lib
	$(call run_test,test-top-maintenance,$(call build_once,$(VERIFY_TOP_BENCH)) && timeout 600 $(VERIFY_TOP_BENCH) $(TOP_MAINTENANCE) +verilator+quiet)

# Eight body pages and more traffic, outside CI
test-top-maintenance-long: model-lib
	$(call run_test,test-top-maintenance-long,$(call build_once,$(VERIFY_TOP_BENCH)) && timeout 1800 $(VERIFY_TOP_BENCH) $(TOP_MAINTENANCE_LONG) +verilator+quiet)

# A write launched a cycle late, a frame missing on a carrier that the reset
# does not reach, a port taking a word in reset, a stale count after the ctrl
# reset, a transfer the SPI script does not send and a flash byte the update
# does not write must each fail their own check. Three runs at a time.
RESETS_PLANTS := late_access unit_loss reset_port ctrl_access spi_script flash_page

selftest-top-resets: $(VERIFY_TOP_BENCH)
	@mkdir -p $(VERIFY_TOP_BUILD)/selftest; dir=$(VERIFY_TOP_BUILD)/selftest; \
	printf '%s\n' $(RESETS_PLANTS) | xargs -P 3 -I PLANT bash -c ' \
	  case PLANT in late_access|unit_loss|reset_port) args="+quick +unit_resets=d";; \
	    ctrl_access) args="$(TOP_CTRL_RESETS)";; *) args="$(TOP_MAINTENANCE)";; esac; \
	  timeout 600 $(VERIFY_TOP_BENCH) $$args +plant=PLANT +verilator+quiet > '$$dir'/PLANT.log 2>&1; \
	  echo "PLANT ran: $$(tail -n 1 '$$dir'/PLANT.log)"'; \
	passed=0; failed=0; for plant in $(RESETS_PLANTS); do \
	  log=$$dir/$$plant.log; echo "=== planted fault $$plant"; \
	  case $$plant in late_access) pattern='FAIL down-converter 1: write to 1101 launched 1 ctrl cycles after';; \
	    unit_loss) pattern='FAIL down-converter 1 reset: carrier 0 .* 1 good frames lost, limit 0';; \
	    reset_port) pattern='FAIL down-converter 0 output: [1-9][0-9]* transfers';; \
	    ctrl_access) pattern='FAIL BUS_ERRORS read offered 0 ctrl cycles after the ctrl reset ended reads 0';; \
	    spi_script) pattern='FAIL [1-9][0-9]* transceiver control port errors';; \
	    *) pattern='FAIL flash slot equals the update, [1-9][0-9]* bytes differ';; esac; \
	  if ! grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $$log; then echo "MISSED $$plant, the run did not finish or passed"; failed=$$((failed+1)); \
	  elif grep "$$pattern" $$log; then echo "caught $$plant"; passed=$$((passed+1)); \
	  else grep -m 3 FAIL $$log; echo "MISSED $$plant, its own check did not fail"; failed=$$((failed+1)); fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# One carrier at 0 Hz on both antennas, every decoder at R = 4, and one event
# in mid-traffic: an antenna's signal set to zero, a 10 us reset of
# down-converter 1 or a dsp domain reset over the maintenance port. The gain
# and delay of antenna 1, the carrier offset and the event time come from the
# seed. Down-converter 1 is reset three times, 800 us apart and more,
# because a single reset lost no frame on the unmended RTL with two seeds of
# four. The aimed dsp reset sets antenna 1 to GAIN 800 and the carrier to
# 0 Hz and rises 15 to 21 us after a frame starts on the air, while its marker
# reaches the decoders, and may lose that frame only. The multi-seed runs
# sit outside CI, with antenna 1 and antenna 0 silent in turn.
TOP_EVENT := +quick +single_carrier +traffic=100
TOP_EVENT_DDC := +repeat=3 +watch=800
TOP_EVENT_MARKER := +gain1=800 +offset_hz=0
TOP_EVENT_DIR := $(VERIFY_TOP_BUILD)/events
TOP_EVENT_JOBS ?= 4
TEST_TARGETS += test-top-antenna-silence test-top-ddc-reset-one test-top-dsp-reset test-top-dsp-reset-marker
.PHONY: test-top-antenna-silence test-top-ddc-reset-one test-top-dsp-reset test-top-dsp-reset-marker
.PHONY: test-top-antenna-silence-all test-top-ddc-reset-one-all test-top-dsp-reset-all test-top-dsp-reset-marker-all

test-top-antenna-silence: test-model-lib
	$(call run_test,test-top-antenna-silence,$(call build_once,$(VERIFY_TOP_BENCH)) && \
	  timeout 600 $(VERIFY_TOP_BENCH) $(TOP_EVENT) +event=silence1 +verilator+quiet)

test-top-ddc-reset-one: test-model-lib
	$(call run_test,test-top-ddc-reset-one,$(call build_once,$(VERIFY_TOP_BENCH)) && \
	  timeout 600 $(VERIFY_TOP_BENCH) $(TOP_EVENT) $(TOP_EVENT_DDC) +event=ddc1_reset +verilator+quiet)

test-top-dsp-reset: test-model-lib
	$(call run_test,test-top-dsp-reset,$(call build_once,$(VERIFY_TOP_BENCH)) && \
	  timeout 600 $(VERIFY_TOP_BENCH) $(TOP_EVENT) +event=dsp_reset +verilator+quiet)

test-top-dsp-reset-marker: test-model-lib
	$(call run_test,test-top-dsp-reset-marker,$(call build_once,$(VERIFY_TOP_BENCH)) && \
	  timeout 600 $(VERIFY_TOP_BENCH) $(TOP_EVENT) $(TOP_EVENT_MARKER) +event=dsp_reset_marker +seed=2 +verilator+quiet)

# $(1) target, $(2) runs as seed:event, $(3) more plusargs, each run logged in its own file
TOP_EVENT_SEEDS = $(call run_test,$(1),$(call build_once,$(VERIFY_TOP_BENCH)) && rm -rf $(TOP_EVENT_DIR)/$(1) && \
	  mkdir -p $(TOP_EVENT_DIR)/$(1) && printf '%s\n' $(2) | xargs -P $(TOP_EVENT_JOBS) -I RUN bash -c ' \
	    IFS=: read seed event <<< RUN; echo "seed $$seed $$event started"; \
	    timeout 900 $(VERIFY_TOP_BENCH) $(TOP_EVENT) $(3) +event=$$event +seed=$$seed +verilator+quiet \
	      > $(TOP_EVENT_DIR)/$(1)/RUN.log 2>&1; echo "seed $$seed $$event: $$(tail -n 1 $(TOP_EVENT_DIR)/$(1)/RUN.log)"' && \
	  passed=0; failed=0; for run in $(2); do \
	    if grep -q '^[0-9]* passed. 0 failed$$' $(TOP_EVENT_DIR)/$(1)/$$run.log; then passed=$$((passed+1)); \
	    else failed=$$((failed+1)); echo "FAIL $$run"; grep -m 6 FAIL $(TOP_EVENT_DIR)/$(1)/$$run.log; fi; \
	  done; echo "$$passed passed$(comma) $$failed failed"; test $$failed -eq 0)

test-top-antenna-silence-all: model-lib
	$(call TOP_EVENT_SEEDS,test-top-antenna-silence-all,1:silence1 2:silence0 3:silence1 4:silence0)

test-top-ddc-reset-one-all: model-lib
	$(call TOP_EVENT_SEEDS,test-top-ddc-reset-one-all,1:ddc1_reset 2:ddc1_reset 3:ddc1_reset 4:ddc1_reset,$(TOP_EVENT_DDC))

test-top-dsp-reset-all: model-lib
	$(call TOP_EVENT_SEEDS,test-top-dsp-reset-all,1:dsp_reset 2:dsp_reset 3:dsp_reset 4:dsp_reset)

test-top-dsp-reset-marker-all: model-lib
	$(call TOP_EVENT_SEEDS,test-top-dsp-reset-marker-all,1:dsp_reset_marker 2:dsp_reset_marker 3:dsp_reset_marker 4:dsp_reset_marker 5:dsp_reset_marker 6:dsp_reset_marker,$(TOP_EVENT_MARKER))
