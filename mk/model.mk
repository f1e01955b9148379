# Model library and unit tests

MODEL_INC := $(CURDIR)/model/include
MODEL_DIR := $(BUILD)/model
MODEL_LIB := $(CURDIR)/$(MODEL_DIR)/libmodem.a
export MODEL_INC MODEL_LIB

MODEL_CXX := g++
MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -I$(MODEL_INC)
MODEL_SOURCES := $(wildcard model/src/*.cpp)
MODEL_OBJECTS := $(patsubst model/src/%.cpp,$(MODEL_DIR)/obj/%.o,$(MODEL_SOURCES))
MODEL_HEADERS := $(wildcard model/include/modem/*.hpp) $(wildcard model/tests/*.hpp)
MODEL_TESTS := $(patsubst model/tests/test_%.cpp,%,$(wildcard model/tests/test_*.cpp))
MODEL_TEST_TARGETS := $(addprefix test-model-,$(MODEL_TESTS))

TEST_TARGETS += test-model-lib $(MODEL_TEST_TARGETS)
SELFTEST_TARGETS += selftest-model

.PHONY: model-lib test-model-lib $(MODEL_TEST_TARGETS) selftest-model

# Library
model-lib: $(MODEL_LIB)
SHARED_TARGETS += $(MODEL_LIB)

$(MODEL_DIR)/obj/%.o: model/src/%.cpp $(MODEL_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_LIB): $(MODEL_OBJECTS)
	@mkdir -p $(@D)
	rm -f $@.tmp
	ar rcs $@.tmp $^
	mv $@.tmp $@

# Test programs
$(MODEL_DIR)/tests/test_%: model/tests/test_%.cpp $(MODEL_LIB) $(MODEL_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIB) -o $@

# Build the library as a test of its own so that a compile error is reported
test-model-lib:
	$(call run_test,test-model-lib,$(MAKE) --no-print-directory model-lib)

$(MODEL_TEST_TARGETS): test-model-%: test-model-lib
	$(call run_test,test-model-$*,$(MAKE) --no-print-directory $(MODEL_DIR)/tests/test_$* && $(MODEL_DIR)/tests/test_$*)

# Every unit test must fail with its planted fault
selftest-model: $(addprefix $(MODEL_DIR)/tests/test_,$(MODEL_TESTS))
	@passed=0; failed=0; \
	for name in $(MODEL_TESTS); do \
	  echo "=== planted fault in test_$$name"; \
	  if MODEL_PLANT=1 $(MODEL_DIR)/tests/test_$$name > $(MODEL_DIR)/tests/plant_$$name.log 2>&1; then \
	    echo "MISSED test_$$name passed with its planted fault"; failed=$$((failed+1)); \
	  else echo "caught test_$$name"; passed=$$((passed+1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Tools
$(MODEL_DIR)/tools/%: model/tools/%.cpp $(MODEL_LIB) $(MODEL_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIB) -o $@

# Bit-error-rate sweep, outside CI
BER_JOBS ?= 15
BER_OPTIONS ?=
BER_RECORD ?= runs/ber-$(shell date +%Y-%m-%d).md
BER_STATE ?= $(MODEL_DIR)/ber-state.json

.PHONY: ber selftest-ber
# Start from no points unless BER_RESUME=1, so a new build never mixes with old figures
ber: $(MODEL_DIR)/tools/ber
	@mkdir -p runs
	$(if $(BER_RESUME),,rm -f $(BER_STATE) $(MODEL_DIR)/ber-jobs.log)
	python3 scripts/ber_sweep.py --ber $< --jobs $(BER_JOBS) --record $(BER_RECORD) --state $(BER_STATE) \
	  --job-log $(MODEL_DIR)/ber-jobs.log --extra "$(BER_OPTIONS)"

# The sweep must pass a 0.3 dB gap and fail a 0.8 dB gap on the stand-in curve
SELFTEST_TARGETS += selftest-ber
selftest-ber:
	@echo "=== sweep with a 0.3 dB gap"
	@BER_STANDIN_GAP=0.3 python3 scripts/ber_sweep.py --ber scripts/ber_standin.py --jobs $(BER_JOBS) > $(MODEL_DIR)/sweep_pass.log 2>&1 \
	  && echo "passed as it should" || { tail -5 $(MODEL_DIR)/sweep_pass.log; echo "0 passed, 1 failed"; exit 1; }
	@echo "=== sweep with a 0.8 dB gap"
	@if BER_STANDIN_GAP=0.8 python3 scripts/ber_sweep.py --ber scripts/ber_standin.py --jobs $(BER_JOBS) > $(MODEL_DIR)/sweep_miss.log 2>&1; \
	  then tail -5 $(MODEL_DIR)/sweep_miss.log; echo "1 passed, 1 failed"; exit 1; \
	  else grep "gap" $(MODEL_DIR)/sweep_miss.log; echo "2 passed, 0 failed"; fi
