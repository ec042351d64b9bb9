# Tonbridge-LBS build

SHELL := bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON_EXE ?= python3

PARTITIONS := lbs_tile lbs_reorder
LEVELS := $(PARTITIONS) lbs_slice
STAGES := synth floorplan place cts route finish

# The platform sets DONT_USE_CELLS itself, so only make's command line can change it.
# DFFHQx4 has no scan twin, and the clock gates that the RTL instantiates must stay usable.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# Run ORFS targets on a level, with its build folder under build/
# The flow's own rules are not safe in parallel, so each level runs them one at a time.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) \
	FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)' \
	$(2)

.PHONY: all synth place
all: place
synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

# Flow stages of each level
define level_stages
.PHONY: $(addsuffix -$(1),$(STAGES))
$(foreach stage,$(STAGES),
$(stage)-$(1):
	$$(call orfs,$(1),$(stage))
)
endef
$(foreach level,$(LEVELS),$(eval $(call level_stages,$(level))))

# Timing ECO on a level's routed database
# flow/scripts/eco.tcl runs in the filler step on 5_2_route.odb, which it leaves as it is, so the
# target can be run again; the steps after it are run again to the GDS. ECO_ROUNDS on the command
# line sets the rounds (default one), and a level's config.mk sets them for its own flow.
.PHONY: $(addprefix eco-,$(LEVELS))
$(addprefix eco-,$(LEVELS)): eco-%:
	$(call orfs,$*,do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds ECO_ROUNDS=$(or $(ECO_ROUNDS),1))

# Views of a partition for the top, one corner a session
# flow/scripts/abstract_views.tcl writes them from the routed partition, or to start the top early
# from one with its tree (ABSTRACT_SOURCE=4_cts) or a placed one with ideal clocks (3_place).
# None keeps the driving cells.
ABSTRACT_SOURCE ?= 6_final
VIEW_CORNERS := slow typical fast
abstract_stage = $(if $(filter 6_final,$(ABSTRACT_SOURCE)),finish,$(if $(filter 4_cts,$(ABSTRACT_SOURCE)),cts,place))
.PHONY: $(addprefix abstract-,$(PARTITIONS))
$(addprefix abstract-,$(PARTITIONS)): abstract-%:
	$(MAKE) --no-print-directory $(abstract_stage)-$*
	$(call orfs,$*,vars)
	for corner in $(VIEW_CORNERS); do \
		results=build/$*/results/asap7/$*/base; view=$$results/$*_$$corner.lib; \
		if [ $$view -nt $$results/$(ABSTRACT_SOURCE).odb ] && [ $$view -nt flow/scripts/abstract_views.tcl ]; then echo "$$view is up to date"; continue; fi; \
		(cd $(FLOW_HOME) && source $(CURDIR)/$(call level_vars,$*) && CORNERS=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
			openroad -no_init -exit -threads $(NUM_CORES) $(CURDIR)/flow/scripts/abstract_views.tcl) \
			2>&1 | grep -v -e STA-1111 -e STA-1140 -e '^read_liberty' | tee build/$*/reports/abstract_$$corner.log; \
	done

# The top reads the partitions as blocks, except in its early synthesis.
# ORFS reads the LEFs into the top's 1_synth.odb, and every later stage takes the partitions' abstracts
# from there, so that database is built again whenever the views' content changes (a top synthesised
# before its partitions' new views kept a reorder unit 2.16 um narrower than the one in its GDS).
VIEW_STAMP := build/lbs_slice/partition_views.sha256
PARTITION_VIEW_FILES = $(foreach block,$(PARTITIONS),$(foreach view,.lef _slow.lib _typical.lib _fast.lib _clock.txt,\
	build/$(block)/results/asap7/$(block)/base/$(block)$(view)))
.PHONY: partition-views
partition-views: $(addprefix abstract-,$(PARTITIONS))
	mkdir -p build/lbs_slice
	sha256sum $(PARTITION_VIEW_FILES) > $(VIEW_STAMP).new
	if cmp -s $(VIEW_STAMP).new $(VIEW_STAMP); then rm $(VIEW_STAMP).new; else \
		rm -f build/lbs_slice/results/asap7/lbs_slice/base/1_synth.odb; mv $(VIEW_STAMP).new $(VIEW_STAMP); fi
$(addsuffix -lbs_slice,$(STAGES)): partition-views
.PHONY: synth-early-lbs_slice
synth-early-lbs_slice:
	mkdir -p build/lbs_slice/early
	$(PYTHON_EXE) flow/scripts/port_stub.py build/lbs_slice/early/partition_ports.sv rtl/lbs_tile.sv rtl/lbs_reorder.sv
	$(call orfs,lbs_slice,$(CURDIR)/build/lbs_slice/results/asap7/lbs_slice/early/1_2_yosys.v FLOW_VARIANT=early)

# Reports on a stage of a level, run in the level's flow settings
REPORT_STAGE ?= 3_place
level_vars = build/$(1)/objects/asap7/$(1)/base/vars.sh
run_script = \
	$(call orfs,$(1),vars) && \
	cd $(FLOW_HOME) && source $(CURDIR)/$(call level_vars,$(1)) && \
	REPORT_STAGE=$(REPORT_STAGE) openroad -no_init -exit -threads $(NUM_CORES) $(CURDIR)/flow/scripts/$(2) \
	2>&1 | grep -v -e STA-1111 -e STA-1140 -e '^read_liberty' | tee $(CURDIR)/build/$(1)/reports/$(REPORT_STAGE)_$(3).txt

.PHONY: $(foreach report,cells report report-func congestion images ir-map clean,$(addprefix $(report)-,$(LEVELS)))
$(addprefix cells-,$(LEVELS)): cells-%:
	$(PYTHON_EXE) flow/scripts/cell_count.py build/$*/reports/asap7/$*/base/synth_stat.txt

$(addprefix report-,$(LEVELS)): report-%:
	$(call run_script,$*,report_stage.tcl,summary)

# Timing of a stage with sign-off's functional mode (scan_en held low), REPORT_STAGE=3_place by default
$(addprefix report-func-,$(LEVELS)): report-func-%:
	$(call run_script,$*,report_func.tcl,func)

$(addprefix congestion-,$(LEVELS)): congestion-%:
	$(call run_script,$*,congestion.tcl,global_route)

$(addprefix images-,$(LEVELS)): images-%:
	mkdir -p build/$*/images
	IMAGE_DB=build/$*/results/asap7/$*/base/$(REPORT_STAGE).odb IMAGE_PREFIX=build/$*/images/$(REPORT_STAGE) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/images.tcl

# Static IR drop map from the voltages of a sign-off run (IR_DIR), drawn red at IR_LIMIT percent
IR_LIMIT ?= 0.5
$(addprefix ir-map-,$(LEVELS)): ir-map-%:
	$(call orfs,$*,vars)
	mkdir -p build/$*/images
	ir=$(or $(IR_DIR),$(SIGNOFF_OUT)/$*/ir); source $(call level_vars,$*) && set -- $$DIE_AREA && \
		$(PYTHON_EXE) flow/scripts/ir_map.py --power $$ir/VDD.voltage.csv --ground $$ir/VSS.voltage.csv \
		--width $$3 --height $$4 --limit $(IR_LIMIT) build/$*/images/ir_drop.png

$(addprefix clean-,$(LEVELS)): clean-%:
	rm -rf build/$*

# Verification
SIGNOFF_OUT := build/signoff
.PHONY: test model model-test unit unit-tile unit-reorder unit-top bench mutants coverage latency latency-gates early-lbs_tile early-lbs_reorder early-lbs_slice early

# Protocol models, outside CI
model:
	$(MAKE) -C model model

model-test:
	cd model && python3 -B -m pytest -p no:cacheprovider -q tests

unit: unit-tile unit-reorder unit-top
unit-tile:
	$(MAKE) -C tests/unit/tile all
unit-reorder:
	python3 tests/unit/reorder/run.py
unit-top:
	sh tests/unit/top/run.sh

# Slice testbench, mutants and coverage through sign-off
bench:
	signoff run signoff/lbs_slice.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench
mutants:
	signoff run signoff/lbs_slice.toml --only mutants --out $(SIGNOFF_OUT)/mutants
coverage:
	signoff run signoff/lbs_slice.toml --only coverage --out $(SIGNOFF_OUT)/coverage

latency:
	sh tests/latency/run.sh

# Latency testbench on the RTL and on the final netlists, outside CI
# LATENCY_NETLISTS is a build folder that holds each level's 6_final.v.
LATENCY_NETLISTS ?= build
latency-gates:
	sh tests/latency/run.sh --netlist $(LATENCY_NETLISTS)

# Constraints and taps of each level before routing
early-lbs_tile: place-lbs_tile
	signoff run signoff/lbs_tile.toml --early build/lbs_tile/results/asap7/lbs_tile/base/3_place.odb --out $(SIGNOFF_OUT)/early-lbs_tile
early-lbs_reorder: synth-lbs_reorder
	signoff run signoff/lbs_reorder.toml --early build/lbs_reorder/results/asap7/lbs_reorder/base/1_2_yosys.v --out $(SIGNOFF_OUT)/early-lbs_reorder
early-lbs_slice: synth-early-lbs_slice
	signoff run signoff/lbs_slice.toml -D partitions=stubs --early build/lbs_slice/results/asap7/lbs_slice/early/1_2_yosys.v --out $(SIGNOFF_OUT)/early-lbs_slice
early: early-lbs_tile early-lbs_reorder early-lbs_slice

# Continuous integration: the README's test command
# Coverage joined it at the RTL freeze (3dc9085).
test: model-test unit bench mutants coverage latency early check-floorplan

# Sign-off of every level from a clean build: the partitions first, then the top
# Each level's verdict is kept in build/signoff/<level>.verdict, so that one failing level
# does not stop the others; the target fails at the end if any level or own check failed.
.PHONY: signoff $(addprefix signoff-,$(LEVELS))
$(addprefix signoff-,$(PARTITIONS)): signoff-%: finish-%
	mkdir -p build/signoff
	signoff run signoff/$*.toml 2>&1 | tee build/signoff/$*.log; echo $${PIPESTATUS[0]} > build/signoff/$*.verdict
signoff-lbs_slice: finish-lbs_slice $(addprefix signoff-,$(PARTITIONS))
	mkdir -p build/signoff
	signoff run signoff/lbs_slice.toml 2>&1 | tee build/signoff/lbs_slice.log; echo $${PIPESTATUS[0]} > build/signoff/lbs_slice.verdict
signoff: signoff-lbs_slice
	status=0; for level in $(LEVELS); do \
		echo "$$level: $$(tail -1 build/signoff/$$level.log)"; \
		[ "$$(cat build/signoff/$$level.verdict)" = 0 ] || status=1; \
	done; \
	$(MAKE) --no-print-directory check-own || status=1; exit $$status

# Own checks: scan shift, flat timing and the targets that sign-off does not measure
# They read sign-off's final netlists and parasitics (CHECK_SOURCE=placed: the placed databases).
CHECK_SOURCE ?= final
.PHONY: check-scan check-flat-timing check-targets check-four-state check-own test-checks
check-scan:
	status=0; for level in $(LEVELS); do python3 flow/checks/scan_shift.py --level $$level --source $(CHECK_SOURCE) || status=1; done; exit $$status
check-flat-timing:
	status=0; for corner in SS FF; do flow/checks/flat_timing.sh --corner $$corner --source $(CHECK_SOURCE) || status=1; done; exit $$status
check-targets:
	python3 flow/checks/targets.py
check-four-state:
	python3 flow/checks/four_state.py
check-own:
	status=0; $(MAKE) check-scan || status=1; $(MAKE) check-flat-timing || status=1; $(MAKE) check-targets || status=1; \
		$(MAKE) check-four-state || status=1; exit $$status

# The own checks' bad-input tests, outside CI since they need the placed databases
test-checks:
	bash tests/checks/run.sh

# Floorplan and scan targets of the placed levels, and the check's bad-input test
CHECK_LEVELS ?= lbs_tile
.PHONY: check-floorplan bus-plan
check-floorplan: $(addprefix place-,$(CHECK_LEVELS))
	status=0; for level in $(CHECK_LEVELS); do flow/checks/check_floorplan.sh --level $$level || status=1; done; \
	bash tests/floorplan/run.sh || status=1; exit $$status

# Bus plan and partition budgets, from a routed build and its flat timing through the port groups
# ROUTED_BUILD names the build folder that holds the routed levels and their sign-off, and ROUTED_RUN the flow commits
# that built it, which both documents print. The flat verdict is check-flat-timing's, so port-timing only needs the
# port groups of each corner to be written.
ROUTED_BUILD ?= build
ROUTED_RUN ?=
PORT_TIMING := build/checks/port_timing
.PHONY: port-timing partition-budgets
port-timing:
	for corner in SS FF; do \
		rm -f $(PORT_TIMING)/$$corner/port_groups.tsv; \
		FLAT_REPORTS=$(PORT_TIMING)/$$corner flow/checks/flat_timing.sh --corner $$corner --build $(ROUTED_BUILD) --groups || true; \
		[ -f $(PORT_TIMING)/$$corner/port_groups.tsv ] || { echo "FAIL port timing: no port groups written at $$corner"; exit 1; }; \
	done
bus-plan:
	openroad -no_init -python -exit flow/checks/bus_plan.py --build $(ROUTED_BUILD) --run '$(ROUTED_RUN)' \
		--timing $(PORT_TIMING)/SS/port_groups.tsv
partition-budgets:
	python3 flow/checks/partition_budgets.py --run '$(ROUTED_RUN)' \
		--ss $(PORT_TIMING)/SS/port_groups.tsv --ff $(PORT_TIMING)/FF/port_groups.tsv

# Hand-off package of every level, from the built results and the sign-off runs
# It starts no flow: a missing file stops it with the target that builds the file. HANDOFF_SOURCE
# can name another build folder, which is only read.
HANDOFF_SOURCE ?= build
HANDOFF_DIR ?= build/handoff
.PHONY: handoff handoff-views handoff-manifest
handoff:
	$(PYTHON_EXE) flow/scripts/handoff.py --source $(HANDOFF_SOURCE) --out $(HANDOFF_DIR)

# Committed copies of the partitions' LEF and Liberty views, which the top's sign-off compares with
# the ones just built ([[rebuilt]] in signoff/lbs_slice_routed.toml), and of the package's manifest
handoff-views:
	$(PYTHON_EXE) flow/scripts/handoff.py --source $(HANDOFF_SOURCE) --views handoff/views

handoff-manifest:
	test -f $(HANDOFF_DIR)/manifest.json || { echo "FAIL handoff: $(HANDOFF_DIR)/manifest.json is missing: run make handoff"; exit 1; }
	mkdir -p handoff
	cp $(HANDOFF_DIR)/manifest.json handoff/manifest.json
