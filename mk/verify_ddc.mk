# Down-converter verification bench

VERIFY_DDC_BUILD := $(BUILD)/verify_ddc
VERIFY_DDC_SOURCES := rtl/ddc/ddc_rom_pkg.sv rtl/ddc/ddc_mixer.sv rtl/ddc/ddc_cic.sv rtl/ddc/ddc_fir.sv rtl/ddc/ddc.sv \
  rtl/common/tmr_voter.sv rtl/common/tmr_cell.sv rtl/common/tmr_reg.sv rtl/common/tmr_out.sv \
  rtl/common/tmr_setting_cell.sv rtl/common/tmr_setting.sv rtl/common/cfg_pulse.sv
VERIFY_DDC_BENCH := $(VERIFY_DDC_BUILD)/obj/Vddc_verify
VERIFY_DDC_PLANTS := frequency frequency-delay word pair-index first-sample line-clear spacing

TEST_TARGETS += test-verify-ddc
SELFTEST_TARGETS += selftest-verify-ddc

.PHONY: test-verify-ddc selftest-verify-ddc

# Build against the model library
$(VERIFY_DDC_BENCH): $(VERIFY_DDC_SOURCES) tb/verify/ddc/ddc_verify.cpp $(wildcard model/include/modem/*.hpp) $(MODEL_LIB)
	@mkdir -p $(VERIFY_DDC_BUILD)/obj
	verilator --cc --exe $(BENCH_COVERAGE) --build -j 4 -O2 --top-module ddc -Mdir $(VERIFY_DDC_BUILD)/obj -o Vddc_verify \
	  -CFLAGS "-std=c++17 -O2 -I$(MODEL_INC)" -LDFLAGS "$(MODEL_LIB)" \
	  $(VERIFY_DDC_SOURCES) $(CURDIR)/tb/verify/ddc/ddc_verify.cpp > $(VERIFY_DDC_BUILD)/build.log 2>&1 \
	  || { cat $(VERIFY_DDC_BUILD)/build.log; exit 1; }

test-verify-ddc:
	$(call run_test,test-verify-ddc,$(call build_once,$(VERIFY_DDC_BENCH)) && $(VERIFY_DDC_BENCH))

# Every planted fault must make the bench fail
selftest-verify-ddc: $(VERIFY_DDC_BENCH)
	@mkdir -p $(VERIFY_DDC_BUILD)/selftest; passed=0; failed=0; \
	for plant in $(VERIFY_DDC_PLANTS); do \
	  echo "=== bench with planted fault $$plant"; \
	  if $(VERIFY_DDC_BENCH) --plant=$$plant > $(VERIFY_DDC_BUILD)/selftest/$$plant.log 2>&1; \
	  then echo "MISSED $$plant"; failed=$$((failed+1)); \
	  elif grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $(VERIFY_DDC_BUILD)/selftest/$$plant.log; \
	  then echo "caught $$plant: $$(tail -1 $(VERIFY_DDC_BUILD)/selftest/$$plant.log)"; passed=$$((passed+1)); \
	  else echo "MISSED $$plant, the bench did not finish"; failed=$$((failed+1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
