# Full-length rate runs of the whole image, outside CI

# Frames of R = 59 (1,024 payload bits) on every carrier, modulator and
# telemetry input, no noise bursts, and the four telemetry inputs at 10 MHz.
# Each run is a name, carrier modes, modulator modes, traffic and the
# settling time before the rate window opens, both in microseconds.
RATES_DIR := $(VERIFY_TOP_BUILD)/rates
RATE_OPTIONS := +quick +rows=59 +rates +no_bursts +tm_half_ps=50000 +verilator+quiet
RATE_RUNS ?= dqpsk:qqqq:qq:7000:1500 cpfsk:ffff:ff:12000:3000 dsdqpsk:ssss:ss:36000:9000 mixed:qfsq:qf:36000:9000
RATE_TIMEOUT ?= 5400
RATE_JOBS ?= 3

SELFTEST_RATES := +traffic=4000 +rate_settle=1500 +plant=rates
RATE_PLANT_CHECKS := 'sample port receive' 'sample port transmit' 'demodulator [0-7] symbols' \
  'decoder [0-3] frames decoded' 'decoder [0-3] decoded [0-9]* frames in the window' 'decoder [0-3] busy' \
  'FIFO rx to dsp' 'FIFO dsp to rx' 'FIFO dsp to loop' 'FIFO loop to ctrl' 'FIFO ctrl to dsp' \
  'modulator [01] telemetry frames' 'RS422 output [0-3] bit rate' 'RS422 output [0-3] occupancy' \
  'RS422 output [0-3] last bit'

SELFTEST_TARGETS += selftest-rate-runs
.PHONY: rate-runs selftest-rate-runs

rate-runs: model-lib
	$(call run_test,rate-runs,$(call build_once,$(VERIFY_TOP_BENCH)) && rm -rf $(RATES_DIR) && mkdir -p $(RATES_DIR) && \
	  git rev-parse HEAD > $(RATES_DIR)/commit.txt && \
	  printf '%s\n' $(RATE_RUNS) | xargs -P $(RATE_JOBS) -I RUN bash -c ' \
	    IFS=: read name modes transmit traffic settle <<< RUN; echo "$$name started"; start=$$(date +%s); \
	    timeout $(RATE_TIMEOUT) $(VERIFY_TOP_BENCH) $(RATE_OPTIONS) +modes=$$modes +tx_modes=$$transmit \
	      +traffic=$$traffic +rate_settle=$$settle +limit=$$((traffic + 20000)) > $(RATES_DIR)/$$name.log 2>&1; \
	    echo "wall time $$(( $$(date +%s) - start )) s" >> $(RATES_DIR)/$$name.log; \
	    echo "$$name: $$(grep -E "^[0-9]+ passed$(comma) [0-9]+ failed$$" $(RATES_DIR)/$$name.log || echo did not finish)"' ; \
	  passed=0; failed=0; for run in $(RATE_RUNS); do name=$${run%%:*}; log=$(RATES_DIR)/$$name.log; \
	    echo "=== $$name"; grep -E 'rate:|wall time' $$log; \
	    if grep -q '^[0-9]* passed$(comma) 0 failed$$' $$log; then passed=$$((passed+1)); \
	    else failed=$$((failed+1)); echo "FAIL $$name"; grep FAIL $$log | head -20; fi; \
	  done; echo "$$passed passed$(comma) $$failed failed"; test $$failed -eq 0)

# Every stated figure halved (the decoder budget, every rate, the RS422
# limits) and every FIFO depth set to one word must fail each rate check
selftest-rate-runs: $(VERIFY_TOP_BENCH)
	@mkdir -p $(RATES_DIR); log=$(RATES_DIR)/plant_rates.log; passed=0; failed=0; \
	echo "=== planted fault rates"; \
	timeout $(RATE_TIMEOUT) $(VERIFY_TOP_BENCH) $(RATE_OPTIONS) +modes=qqqq +tx_modes=qq $(SELFTEST_RATES) > $$log 2>&1; \
	if ! grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $$log; then \
	  echo "MISSED rates, the run did not finish"; echo "0 passed, 1 failed"; exit 1; fi; \
	for pattern in $(RATE_PLANT_CHECKS); do \
	  if grep -q "FAIL rate: $$pattern" $$log; then echo "caught $$pattern"; passed=$$((passed+1)); \
	  else echo "MISSED $$pattern"; failed=$$((failed+1)); fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0
