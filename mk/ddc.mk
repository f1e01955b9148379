# Down-converter

DDC_BUILD := $(BUILD)/ddc
DDC_COMMON := rtl/common/tmr_voter.sv rtl/common/tmr_cell.sv rtl/common/tmr_reg.sv rtl/common/tmr_out.sv \
  rtl/common/tmr_setting_cell.sv rtl/common/tmr_setting.sv rtl/common/cfg_pulse.sv
DDC_RTL := rtl/ddc/ddc_rom_pkg.sv rtl/ddc/ddc_mixer.sv rtl/ddc/ddc_cic.sv rtl/ddc/ddc_fir.sv rtl/ddc/ddc.sv
DDC_SOURCES := $(DDC_RTL) $(DDC_COMMON)
DDC_TB := $(DDC_BUILD)/tb/Vddc
DDC_TABLES := python3 rtl/ddc/ddc_tables.py --sv rtl/ddc/ddc_rom_pkg.sv --hpp model/include/modem/ddc_tables.hpp

LINT_TARGETS += lint-ddc
TEST_TARGETS += test-ddc test-ddc-tables test-ddc-xcheck
SELFTEST_TARGETS += selftest-ddc

.PHONY: lint-ddc test-ddc test-ddc-tables test-ddc-xcheck selftest-ddc ddc-tables ooc-ddc

# Regenerate the ROM tables
ddc-tables:
	$(DDC_TABLES)

# Lint in all three readers
lint-ddc:
	@mkdir -p $(DDC_BUILD)/lint; passed=0; failed=0; \
	if verilator --lint-only -Wall rtl/common/tmr_setting.vlt $(DDC_SOURCES) --top-module ddc > $(DDC_BUILD)/lint/verilator.log 2>&1; \
	then passed=$$((passed+1)); echo "verilator ddc ok"; \
	else failed=$$((failed+1)); echo "verilator ddc FAILED"; cat $(DDC_BUILD)/lint/verilator.log; fi; \
	if yosys -q -p "read_slang --threads 1 $(DDC_SOURCES) --top ddc; hierarchy -check -top ddc" > $(DDC_BUILD)/lint/yosys.log 2>&1; \
	then passed=$$((passed+1)); echo "read_slang ddc ok"; \
	else failed=$$((failed+1)); echo "read_slang ddc FAILED"; cat $(DDC_BUILD)/lint/yosys.log; fi; \
	if iverilog -g2012 -s ddc -o $(DDC_BUILD)/lint/ddc.vvp $(DDC_SOURCES) > $(DDC_BUILD)/lint/iverilog.log 2>&1 && \
	  ! grep -q . $(DDC_BUILD)/lint/iverilog.log; \
	then passed=$$((passed+1)); echo "iverilog ddc ok"; \
	else failed=$$((failed+1)); echo "iverilog ddc FAILED"; cat $(DDC_BUILD)/lint/iverilog.log; fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Verilator testbench against the bit-exact model
$(DDC_TB): $(DDC_SOURCES) tb/ddc/tb_ddc.cpp model/include/modem/ddc.hpp model/include/modem/ddc_tables.hpp
	@mkdir -p $(DDC_BUILD)/tb
	verilator --cc --exe $(BENCH_COVERAGE) --build -j 4 -O2 --top-module ddc -Mdir $(DDC_BUILD)/tb -o Vddc \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include" $(DDC_SOURCES) $(CURDIR)/tb/ddc/tb_ddc.cpp > $(DDC_BUILD)/tb/build.log 2>&1 \
	  || { cat $(DDC_BUILD)/tb/build.log; exit 1; }

test-ddc:
	$(call run_test,test-ddc,$(call build_once,$(DDC_TB)) && $(DDC_TB))

# Four-state run in Icarus, $(1) extra defines, $(2) log
DDC_XCHECK = mkdir -p $(DDC_BUILD)/xcheck && \
  iverilog -g2012 $(1) -s ddc_xcheck -o $(DDC_BUILD)/xcheck/ddc_xcheck.vvp $(DDC_SOURCES) tb/ddc/ddc_xcheck.sv && \
  vvp -n $(DDC_BUILD)/xcheck/ddc_xcheck.vvp | tee $(2) && grep -q '^[0-9]* passed, 0 failed$$' $(2)

test-ddc-xcheck:
	$(call run_test,test-ddc-xcheck,$(call DDC_XCHECK,,$(DDC_BUILD)/xcheck/run.log))

# Committed tables must match their generator
test-ddc-tables:
	$(call run_test,test-ddc-tables,$(DDC_TABLES) --check)

# The testbench must fail against a model tuned one step off, the table
# check on an edited table, the four-state run on an unknown sample and the
# timing summary on a slow clock
selftest-ddc: $(DDC_TB)
	@mkdir -p $(DDC_BUILD)/selftest; passed=0; failed=0; \
	echo "=== testbench with a planted model fault"; \
	if $(DDC_TB) --plant > $(DDC_BUILD)/selftest/plant.log 2>&1; \
	then echo "MISSED testbench passed with the planted fault"; failed=$$((failed+1)); \
	else echo "caught testbench"; passed=$$((passed+1)); fi; \
	echo "=== table check with an edited table"; \
	sed 's/4.d0: tap = /4'"'"'d0: tap = 1 + /' rtl/ddc/ddc_rom_pkg.sv > $(DDC_BUILD)/selftest/ddc_rom_pkg.sv; \
	cp model/include/modem/ddc_tables.hpp $(DDC_BUILD)/selftest/ddc_tables.hpp; \
	if python3 rtl/ddc/ddc_tables.py --check --sv $(DDC_BUILD)/selftest/ddc_rom_pkg.sv \
	  --hpp $(DDC_BUILD)/selftest/ddc_tables.hpp > $(DDC_BUILD)/selftest/tables.log 2>&1; \
	then echo "MISSED table check passed an edited table"; failed=$$((failed+1)); \
	else echo "caught table check"; passed=$$((passed+1)); fi; \
	echo "=== four-state run with an unknown input sample"; \
	if ( $(call DDC_XCHECK,-DPLANT_X,$(DDC_BUILD)/selftest/xcheck.log) ) > /dev/null 2>&1; \
	then echo "MISSED four-state run passed an unknown sample"; failed=$$((failed+1)); \
	else echo "caught four-state run"; passed=$$((passed+1)); fi; \
	echo "=== timing summary with a slow clock"; \
	printf '%s\n' 'Printing statistics' '  900 LUT4' '  100 CCU2C' '  1000 TRELLIS_FF' '  7 MULT18X18D' '  2 DP16KD' \
	  > $(DDC_BUILD)/selftest/yosys.log; \
	echo '{"fmax": {"clk": {"achieved": 150.0, "constraint": 160.0}}}' > $(DDC_BUILD)/selftest/report.json; \
	if python3 rtl/ddc/ooc_summary.py $(DDC_BUILD)/selftest/yosys.log $(DDC_BUILD)/selftest/report.json 160 \
	  > $(DDC_BUILD)/selftest/summary.log 2>&1; \
	then echo "MISSED timing summary passed 150 MHz and 7 multipliers"; failed=$$((failed+1)); \
	else echo "caught timing summary"; passed=$$((passed+1)); fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Out-of-context timing and utilization
# OOC_TAG gives a seed a folder of its own (PNR_SEED=2 OOC_TAG=-s2), so that
# seeds run side by side.
DDC_OOC_MHZ := 160
DDC_OOC_SEED ?= $(PNR_SEED)
DDC_OOC := $(DDC_BUILD)/ooc$(OOC_TAG)

ooc-ddc:
	@mkdir -p $(DDC_OOC)
	yosys -l $(DDC_OOC)/yosys.log -p "read_slang --threads 1 $(DDC_SOURCES) --top ddc; \
	  $(call ECP5_SYNTH,ddc,$(DDC_OOC)/ddc.json)" > /dev/null
	$(call CARRY_ENDS,$(DDC_OOC)/ddc.json)
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $(DDC_OOC)/ddc.json \
	  --freq $(DDC_OOC_MHZ) --seed $(DDC_OOC_SEED) --report $(DDC_OOC)/report.json \
	  --log $(DDC_OOC)/nextpnr.log > /dev/null 2>&1 || { tail -20 $(DDC_OOC)/nextpnr.log; exit 1; }
	python3 rtl/ddc/ooc_summary.py $(DDC_OOC)/yosys.log $(DDC_OOC)/report.json $(DDC_OOC_MHZ)
