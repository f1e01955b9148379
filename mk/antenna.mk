# Antenna combining study, outside CI

ANTENNA_BUILD := $(BUILD)/antenna
ANTENNA_TOOL := $(ANTENNA_BUILD)/antenna_study
ANTENNA_OBJECTS := $(patsubst model/src/%.cpp,$(ANTENNA_BUILD)/obj/%.o,$(wildcard model/src/*.cpp))
ANTENNA_SEEDS ?= 4
ANTENNA_TRAFFIC ?= 10000
ANTENNA_RULES ?= none,metric2,second256,normalized,normalized+metric2

SELFTEST_TARGETS += selftest-antenna-study

.PHONY: antenna-study selftest-antenna-study

# Own copy of the model library, so that a rebuild elsewhere never changes a running study
$(ANTENNA_BUILD)/obj/%.o: model/src/%.cpp $(wildcard model/include/modem/*.hpp)
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(ANTENNA_TOOL): model/tools/antenna_study.cpp $(ANTENNA_OBJECTS) $(wildcard model/include/modem/*.hpp)
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(ANTENNA_OBJECTS) -o $@

# Dead, faded and both-good antenna 1 at 5 dB, one job per channel
antenna-study: $(ANTENNA_TOOL)
	@for channel in dead fade good; do \
	  echo "=== antenna 1 $$channel, $(ANTENNA_SEEDS) seeds of $(ANTENNA_TRAFFIC) us"; \
	  $(ANTENNA_TOOL) --channel $$channel --seeds $(ANTENNA_SEEDS) --traffic $(ANTENNA_TRAFFIC) --start 4083 --ebn0 5 \
	    --rules $(ANTENNA_RULES) --frames > $(ANTENNA_BUILD)/study_$$channel.log 2>&1 & \
	done; wait; status=0; \
	for channel in dead fade good; do \
	  echo "=== antenna 1 $$channel"; sed -n '/^antenna_study: channel/,$$p' $(ANTENNA_BUILD)/study_$$channel.log; \
	  tail -1 $(ANTENNA_BUILD)/study_$$channel.log | grep -q '^[0-9]* passed, 0 failed$$' || status=1; \
	done; exit $$status

# The replica check must fail with antenna 0's soft values inverted
selftest-antenna-study: $(ANTENNA_TOOL)
	@echo "=== planted fault: antenna 0 soft values inverted in the replica"; \
	if $(ANTENNA_TOOL) --channel good --traffic 2000 --plant > $(ANTENNA_BUILD)/plant.log 2>&1; \
	then tail -3 $(ANTENNA_BUILD)/plant.log; echo "0 passed, 1 failed"; exit 1; \
	else grep -m 2 FAIL $(ANTENNA_BUILD)/plant.log; echo "1 passed, 0 failed"; fi
