# Broadcast latency simulation

.PHONY: latency-sim latency-sim-bad

LATENCY_TESTS ?= replays workload
LATENCY_HELD_READER = tests/latency/bad/rch_replay_reader_held.sv
LATENCY_BAD_LOG = build/latency-sim-bad.log
LATENCY_LATE_LINE = ^ *LATENCY FAIL: [0-9]+ bank captures more than 4 cycles after their read, the largest 6 cycles$$

latency-sim:
	LATENCY_TESTS="$(LATENCY_TESTS)" bash scripts/latency_sim.sh

# Run the held-word reader, which must fail on the age alone, at 6 cycles
latency-sim-bad:
	@mkdir -p build
	@if LATENCY_MAX= LATENCY_READER=$(LATENCY_HELD_READER) LATENCY_BUILD=build/latency-sim-bad LATENCY_TESTS="$(LATENCY_TESTS)" \
	    bash scripts/latency_sim.sh > $(LATENCY_BAD_LOG) 2>&1; then \
	  cat $(LATENCY_BAD_LOG); \
	  echo "latency-sim-bad: FAIL, the check passed on the held-word reader"; exit 1; \
	fi
	@cat $(LATENCY_BAD_LOG)
	@if [ "$$(grep -c -E '$(LATENCY_LATE_LINE)' $(LATENCY_BAD_LOG))" -ne $(words $(LATENCY_TESTS)) ]; then \
	  echo "latency-sim-bad: FAIL, not every run found samples 6 cycles late"; exit 1; \
	fi
	@if grep -q -E 'LATENCY SIM FAIL|does not move samples|printed no monitor report|ran past the limit' $(LATENCY_BAD_LOG); then \
	  echo "latency-sim-bad: FAIL, the check failed on more than the age"; exit 1; \
	fi
	@echo "latency-sim-bad: PASS, the check fails on the held-word reader, whose last sample of a word is 6 cycles late"
