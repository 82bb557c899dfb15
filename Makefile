PROJECT_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME
WORK ?= $(PROJECT_ROOT)/build/flow
RESULTS := $(WORK)/results/asap7/tagmatch/base

# The machine is shared, so every flow run is held to eight threads.
NUM_CORES ?= 8

# The platform overwrites DONT_USE_CELLS from the design config, so the list
# is given on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	WORK_HOME=$(WORK) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

EARLY_OUT := $(WORK)/signoff-early

.PHONY: synth floorplan place cts route final signoff model picture \
	ci ci-flow flow-checks check-floorplan early clean-flow

synth:
	$(ORFS) synth
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report.tcl STAGE=synth RUN_LOG_NAME_STEM=1_report

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report.tcl STAGE=place RUN_LOG_NAME_STEM=3_report

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

signoff:
	signoff run signoff/tagmatch.toml

model:
	$(MAKE) -C model

ci:
	signoff run signoff/tagmatch.toml -j $(NUM_CORES) --only lock,design,bench,mutants --out build/signoff/ci
	tests/reset_x/run.sh build/reset_x
	$(MAKE) ci-flow

# flow through placement, then its own checks and the early sign-off
ci-flow: place
	$(MAKE) flow-checks check-floorplan early

flow-checks:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/checks.tcl RUN_LOG_NAME_STEM=3_checks
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/check_flow_sdc.tcl RUN_LOG_NAME_STEM=3_check_flow_sdc

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan

early:
	signoff run signoff/tagmatch.toml -j $(NUM_CORES) --early $(RESULTS)/3_place.odb --out $(EARLY_OUT)

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects

# placement picture for the README
picture:
	echo 'read_db $(RESULTS)/3_place.odb' > $(WORK)/picture.tcl
	echo 'write_def $(WORK)/3_place.def' >> $(WORK)/picture.tcl
	openroad -exit -no_init $(WORK)/picture.tcl
	DEF=$(WORK)/3_place.def PNG=$(WORK)/placement.png $(PYTHON_EXE) flow/picture.py
