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
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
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

# Views of a partition for the top, one corner a session
ABSTRACT_SOURCE ?= 3_place
.PHONY: $(addprefix abstract-,$(PARTITIONS))
$(addprefix abstract-,$(PARTITIONS)): abstract-%: place-%
	$(call orfs,$*,do-generate_abstract CORNERS=slow ABSTRACT_SOURCE=$(ABSTRACT_SOURCE))
	$(call orfs,$*,do-generate_abstract CORNERS=fast ABSTRACT_SOURCE=$(ABSTRACT_SOURCE))

# The top reads the partitions as blocks
$(addsuffix -lbs_slice,$(STAGES)): $(addprefix abstract-,$(PARTITIONS))

# Reports on a stage of a level, run in the level's flow settings
REPORT_STAGE ?= 3_place
level_vars = build/$(1)/objects/asap7/$(1)/base/vars.sh
run_script = \
	$(call orfs,$(1),vars) && \
	cd $(FLOW_HOME) && source $(CURDIR)/$(call level_vars,$(1)) && \
	REPORT_STAGE=$(REPORT_STAGE) openroad -no_init -exit -threads $(NUM_CORES) $(CURDIR)/flow/scripts/$(2) \
	2>&1 | grep -v -e STA-1111 -e STA-1140 -e '^read_liberty' | tee $(CURDIR)/build/$(1)/reports/$(REPORT_STAGE)_$(3).txt

.PHONY: $(foreach report,cells report congestion images clean,$(addprefix $(report)-,$(LEVELS)))
$(addprefix cells-,$(LEVELS)): cells-%:
	$(PYTHON_EXE) flow/scripts/cell_count.py build/$*/reports/asap7/$*/base/synth_stat.txt

$(addprefix report-,$(LEVELS)): report-%:
	$(call run_script,$*,report_stage.tcl,summary)

$(addprefix congestion-,$(LEVELS)): congestion-%:
	$(call run_script,$*,congestion.tcl,global_route)

$(addprefix images-,$(LEVELS)): images-%:
	mkdir -p build/$*/images
	IMAGE_DB=build/$*/results/asap7/$*/base/$(REPORT_STAGE).odb IMAGE_PREFIX=build/$*/images/$(REPORT_STAGE) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/images.tcl

$(addprefix clean-,$(LEVELS)): clean-%:
	rm -rf build/$*
