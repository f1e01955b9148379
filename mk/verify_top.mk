# Top-level testbench against the model

VERIFY_TOP_BUILD := $(CURDIR)/$(BUILD)/verify_top
VERIFY_TOP_BENCH := $(VERIFY_TOP_BUILD)/tb_modem
VERIFY_TOP_SOURCES := tb/io/ecp5_models.sv tb/top/tb_modem.sv

TEST_TARGETS += test-top-short test-top-fade test-top-dead test-top-handover
TEST_TARGETS += test-top-dead-port test-top-fade-port
SELFTEST_TARGETS += selftest-top-short selftest-top-port-reference

.PHONY: test-top-short test-top-fade test-top-dead test-top-handover test-top-long selftest-top-short
.PHONY: test-top-dead-port test-top-fade-port selftest-top-port-reference

$(VERIFY_TOP_BENCH): $(VERIFY_TOP_SOURCES) tb/top/tb_modem_model.cpp $(MODEM_RTL) $(MODEM_VLT) \
  $(wildcard model/include/modem/*.hpp) $(MODEL_LIB)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_modem -Mdir $(@D)/obj -o $@ -j 4 \
	  -CFLAGS "-std=c++17 -O2 -I$(MODEL_INC)" -LDFLAGS "$(MODEL_LIB)" \
	  $(MODEM_VLT) $(addprefix $(CURDIR)/,$(VERIFY_TOP_SOURCES) $(MODEM_RTL)) $(CURDIR)/tb/top/tb_modem_model.cpp \
	  > $(@D)/build.log 2>&1 || { grep -E "%Error|error:" $(@D)/build.log | head -20; exit 1; }

# Four carriers, telemetry, command frames and a reset of each domain
test-top-short: test-model-lib
	$(call run_test,test-top-short,$(call build_once,$(VERIFY_TOP_BENCH)) && timeout 600 $(VERIFY_TOP_BENCH) +verilator+quiet)

# Antenna 1 18 dB down or dead, at an Eb/N0 where frames are lost, against antenna 0 alone
test-top-fade: test-model-lib
	$(call run_test,test-top-fade,$(call build_once,$(VERIFY_TOP_BENCH)) && timeout 600 $(VERIFY_TOP_BENCH) +quick +traffic=2500 +ebn0=5 +fade=18 +verilator+quiet)

test-top-dead: test-model-lib
	$(call run_test,test-top-dead,$(call build_once,$(VERIFY_TOP_BENCH)) && timeout 600 $(VERIFY_TOP_BENCH) +quick +traffic=2500 +ebn0=5 +dead +verilator+quiet)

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
