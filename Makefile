# Ussela-PNT build, test and sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ussela_pnt.toml
SIGNOFF_DIR := build/signoff

include flow/flow.mk

.PHONY: all test cases model_test bench mutants early scan_shift four_state engine_unit engine_monitor buffer_monitor cluster_limit_proof clean

all: place

# Reference model and vectors
cases:
	$(PYTHON) model/generate_cases.py --out tests/cases

model_test:
	$(PYTHON) tests/model/run_model_tests.py

# Function checks on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/function

mutants:
	$(SIGNOFF) run $(CONFIG) --only coverage,mutants --out $(SIGNOFF_DIR)/mutants

# The project's own checks
scan_shift: $(FLOW_DIR)/placed.odb
	bash scripts/scan_shift.sh

four_state:
	bash scripts/four_state.sh

# The arithmetic engine alone against the model's arithmetic
engine_unit:
	bash tests/engine_unit/run_engine_unit.sh build/engine_unit

# The engine's grant, order and queue latency, watched in every bench run
engine_monitor:
	bash tests/engine/run_engine_monitor.sh build/engine_monitor

# Symbol buffer reads and writes against the output beats, in every bench run
buffer_monitor:
	bash tests/buffers/run_buffer_monitor.sh build/buffer_monitor

# No cluster accumulator of a correlator can saturate (SBY, abc pdr)
cluster_limit_proof:
	$(PYTHON) tests/mutants/prove_cluster_limit.py build/cluster_limit

# Constraints and taps on the placed database
early: $(FLOW_DIR)/placed.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/placed.odb --out $(SIGNOFF_DIR)/early

# The landing test: model, bench, flow through global placement, early sign-off
test:
	bash scripts/landing_test.sh

clean:
	rm -rf build/*
