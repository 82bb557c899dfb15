PROJECT_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME
WORK ?= $(PROJECT_ROOT)/build/flow
RESULTS := $(WORK)/results/asap7/tagmatch/base

# default thread count of a flow run
NUM_CORES ?= 8

include flow/dont_use.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	WORK_HOME=$(WORK) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

EARLY_OUT := $(WORK)/signoff-early

# A stage is redone when the content of its inputs changes, not their dates.
STAMPS = python3 flow/stamps.py
PRUNE = $(STAMPS) prune $(PROJECT_ROOT) $(WORK) "$(VERILOG_FILES)"
RECORD = $(STAMPS) record $(PROJECT_ROOT) $(WORK) "$(VERILOG_FILES)"

.PHONY: synth floorplan place cts route final views signoff model picture \
	ci ci-flow flow-checks check-floorplan early clean-flow scan-sim picture-route \
	physical-checks views-settings views-check aged-slack readme-picture \
	clock-subtrees two-lists

synth:
	$(PRUNE)
	$(ORFS) synth; status=$$?; $(RECORD); exit $$status
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report.tcl STAGE=synth RUN_LOG_NAME_STEM=1_report

floorplan:
	$(PRUNE)
	$(ORFS) floorplan; status=$$?; $(RECORD); exit $$status

place:
	$(PRUNE)
	$(ORFS) place; status=$$?; $(RECORD); exit $$status
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report.tcl STAGE=place RUN_LOG_NAME_STEM=3_report

cts:
	$(PRUNE)
	$(ORFS) cts; status=$$?; $(RECORD); exit $$status
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report.tcl STAGE=cts RUN_LOG_NAME_STEM=4_report

# The ECO stage repairs the routed database in place of the router's result,
# so the finishing stage streams the repaired one: first clock nets over the
# transition limit (flow/eco_clock.tcl), then setup by threshold-voltage
# swaps on the parasitics of the result (flow/eco.tcl).
route:
	$(PRUNE)
	$(ORFS) route; status=$$?; $(RECORD); exit $$status
	test -f $(RESULTS)/5_4_eco.odb || $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	test -f $(RESULTS)/5_4_clock.odb || $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_clock
	test -f $(RESULTS)/5_4_eco.odb || cmp -s $(RESULTS)/5_4_clock.odb $(RESULTS)/5_route.odb || \
		{ cp $(RESULTS)/5_4_clock.odb $(RESULTS)/5_route.odb && \
		$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract_clock; }
	test -f $(RESULTS)/5_4_eco.odb || $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(RESULTS)/5_4_eco.odb || $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply
	cmp -s $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb || cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report.tcl STAGE=route RUN_LOG_NAME_STEM=5_report

final:
	$(PRUNE)
	$(ORFS) finish; status=$$?; $(RECORD); exit $$status
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report.tcl STAGE=final RUN_LOG_NAME_STEM=6_summary

# hand-off views of the final database (flow/views.tcl): GDS, abstract LEF,
# netlist, SPEF of each corner and the SDC of each mode, then the derates and
# the Liberty model of each corner, each in a session with that corner alone.
# views/ of the repository holds the ones that sign-off compares (rebuilt).
VIEWS ?= $(WORK)/views
VIEW_RUN = $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/views.tcl VIEWS_DIR=$(abspath $(VIEWS))
views:
	$(VIEW_RUN) VIEW=layout RUN_LOG_NAME_STEM=7_views_layout
	$(VIEW_RUN) VIEW=shift RUN_LOG_NAME_STEM=7_views_shift
	$(VIEW_RUN) VIEW=slow CORNERS=slow RUN_LOG_NAME_STEM=7_views_slow
	$(VIEW_RUN) VIEW=fast CORNERS=fast RUN_LOG_NAME_STEM=7_views_fast

# the kit's files that the view checks read, as the flow names them
VIEWS_SETTINGS = $(WORK)/views-settings.txt
views-settings:
	mkdir -p $(WORK)
	$(ORFS) -s print-TECH_LEF print-SLOW_LIB_FILES print-FAST_LIB_FILES \
		| grep -E '^(TECH_LEF|SLOW_LIB_FILES|FAST_LIB_FILES): ' > $(VIEWS_SETTINGS)

# the views read back as the NIC reads them, the models held to the netlist
views-check: views-settings
	tests/views/run.sh $(VIEWS) $(WORK)/views-check $(VIEWS_SETTINGS)

# aged slack per clock from the views, written into the integration notes
AGED_SLACK_SOURCE ?= commit $(shell git rev-parse --short HEAD)
aged-slack: views-settings
	scripts/aged_slack.sh $(VIEWS) $(WORK)/aged-slack $(VIEWS_SETTINGS) "$(AGED_SLACK_SOURCE)" doc/aged_slack.rst

# the level from its sources to GDS, the sign-off command and the own checks;
# every check runs, whatever the ones before it gave. The sign-off run writes
# its figures to runs/signoff.csv, the run of record once committed.
SIGNOFF_OUT ?= build/signoff/tagmatch
signoff:
	$(MAKE) route
	$(MAKE) final
	status=0; \
	$(MAKE) views || status=1; \
	$(MAKE) views-check || status=1; \
	$(MAKE) aged-slack || status=1; \
	signoff run signoff/tagmatch.toml -j $(NUM_CORES) -D work=$(WORK) --out $(SIGNOFF_OUT) --record || status=1; \
	$(MAKE) physical-checks || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) two-lists || status=1; \
	exit $$status

model:
	$(MAKE) -C model

# the checks of ci-flow and the function checks, side by side (.ci/parts.sh)
ci:
	NUM_CORES=$(NUM_CORES) .ci/parts.sh

# flow through placement, then its own checks and the early sign-off
ci-flow: place
	$(MAKE) flow-checks check-floorplan early
	$(MAKE) scan-sim ODB=$(RESULTS)/3_place.odb

flow-checks:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/checks.tcl RUN_LOG_NAME_STEM=3_checks
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/check_flow_sdc.tcl RUN_LOG_NAME_STEM=3_check_flow_sdc

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan

early:
	signoff run signoff/tagmatch.toml -j $(NUM_CORES) --early $(RESULTS)/3_place.odb --out $(EARLY_OUT)

# own physical checks of a database, the final one by default: trunk layers,
# insertion delay, SLVT share, outline, aged slack
ODB ?= $(RESULTS)/6_final.odb
physical-checks:
	scripts/physical_checks.sh $(ODB) $(WORK)/physical-checks

# core_clk insertion delay, skew and transition by subtree (a report, no
# bound), on the parasitics that physical-checks extracted
clock-subtrees:
	mkdir -p $(WORK)/clock-subtrees
	ODB=$(ODB) SPEF=$(WORK)/physical-checks/insertion_delay.spef OUTDIR=$(WORK)/clock-subtrees \
		openroad -no_init -no_splash -threads 2 -exit scripts/report_clock_subtrees.tcl

# scan shift through every chain of a database
scan-sim:
	tests/scan_shift/run.sh $(ODB) $(WORK)/scan_shift

# two streams of one key in turn, with both lists at each tree level
two-lists:
	NUM_CORES=$(NUM_CORES) tests/two_lists/run.sh $(WORK)/two_lists

# any stage of the flow by its own name, e.g. make orfs-do-cts WORK=...
orfs-%:
	$(ORFS) $*

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects

# placement picture from the placed DEF
picture:
	echo 'read_db $(RESULTS)/3_place.odb' > $(WORK)/picture.tcl
	echo 'write_def $(WORK)/3_place.def' >> $(WORK)/picture.tcl
	openroad -exit -no_init $(WORK)/picture.tcl
	DEF=$(WORK)/3_place.def PNG=$(WORK)/placement.png $(PYTHON_EXE) flow/picture.py

# routed layout picture for the README, from the final DEF
picture-route:
	DEF=$(RESULTS)/6_final.def PNG=$(WORK)/route.png ROUTING=1 $(PYTHON_EXE) flow/picture.py

# The README shows the layout image of the flow's final report, reduced to
# 900 pixels, since at this size the DEF drawing's cell outlines hide the
# wiring. RUN names the run, e.g. make readme-picture RUN=route-8.
readme-picture:
	test -n "$(RUN)"
	convert $(WORK)/reports/asap7/tagmatch/base/final_routing.webp.png -resize 900x -colors 128 runs/images/$(RUN).png
