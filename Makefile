# Quemado-AHM implementation flow, one level at a time (LEVEL=ahm_slice, ahm_stats or ahm_top)

LEVEL ?= ahm_slice
THREADS ?= 8
LEVELS = ahm_slice ahm_stats ahm_top

BUILD = build/$(LEVEL)
FLOW = flow/$(LEVEL)
FLOW_LIB = flow/lib

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export LEVEL THREADS BUILD FLOW FLOW_LIB
export QT_QPA_PLATFORM = offscreen

include tools/tools.mk

# Kit views
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VTS = LVT RVT SLVT
cell_libs = $(foreach vt,$(VTS), \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export LIBS_SS = $(call cell_libs,SS)
export LIBS_FF = $(call cell_libs,FF)
export LIBS_TT = $(call cell_libs,TT)
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Level settings: RTL from the design description, the rest from the level's config.mk
DESIGN_JSON = designs/$(LEVEL).json
json_list = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(DESIGN_JSON) $(1) 2>/dev/null)
RTL_FILES = $(call json_list,files)
DESIGN_TOP = $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON) 2>/dev/null)
BLACKBOXES =
KIT_MACROS =
ECO_BASE =
METAL_ECO_FROM =
PARTITIONS =
SDC_FUNC = constraints/$(LEVEL).func.sdc
-include $(FLOW)/config.mk

# A kit macro has one typical view, used at every corner; a partition has its own
# views from its placed database.
MACRO_LEFS = $(foreach m,$(KIT_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) \
	$(foreach p,$(PARTITIONS),build/$(p)/abstract/$(p).lef)
macro_libs = $(foreach m,$(KIT_MACROS),$(LIB_DIR)/$(m).lib) \
	$(foreach p,$(PARTITIONS),build/$(p)/abstract/$(p)_$(1).lib)
export MACRO_LEFS
export MACRO_LIBS_SS = $(call macro_libs,ss)
export MACRO_LIBS_FF = $(call macro_libs,ff)
export MACRO_LIBS_TT = $(call macro_libs,tt)
export SDC_FUNC RTL_FILES BLACKBOXES DESIGN_TOP

# Synthesis settings
# The thin xp cells are kept out as in the kit's own flow, and the flops without
# a scan twin because every functional flop is swapped after the floorplan.
# Partitions are black boxes here, timed by guess at their ports, so the top
# synthesizes before any partition is placed.
export SYNTH_LIBS = $(LIBS_SS)
export MACRO_LIBS = $(foreach m,$(KIT_MACROS),$(LIB_DIR)/$(m).lib)
export SYNTH_SDC = $(SDC_FUNC)
export SYNTH_OUT = $(BUILD)/synth
export SYNTH_NETLIST = $(BUILD)/synth.v
export DONT_USE = DFFHQx4_* DFFLQ* SDF* *x1p*_ASAP7* *xp*_ASAP7*
export SLVT_PRICE ?= 0.04

# Content of the inputs decides whether a stage runs again, never their dates.
# $(call stage,NAME,INPUTS,COMMAND) runs COMMAND when the sum of INPUTS and of the
# settings differs from the one kept in $(BUILD)/NAME.stamp.
STAGE_SETTINGS = $(TOOL_VERSIONS) $(DONT_USE) $(SLVT_PRICE) $(BLACKBOXES) $(KIT_MACROS) $(PARTITIONS)
define stage
	@mkdir -p $(BUILD)/logs
	@sum=$$( { echo '$(strip $(STAGE_SETTINGS))'; cat $(2); } | sha256sum | cut -d' ' -f1 ) || exit 1; \
	if [ -f $(BUILD)/$(1).stamp ] && [ "$$(cat $(BUILD)/$(1).stamp)" = "$$sum" ]; then \
		echo "$(LEVEL) $(1): inputs unchanged"; \
	else \
		rm -f $(BUILD)/$(1).stamp; \
		echo "$(LEVEL) $(1): running, log in $(BUILD)/logs/$(1).log"; \
		( $(3) ) > $(BUILD)/logs/$(1).log 2>&1 || { tail -25 $(BUILD)/logs/$(1).log; echo "$(LEVEL) $(1): FAILED"; exit 1; }; \
		echo "$$sum" > $(BUILD)/$(1).stamp; \
	fi
endef

LIB_COMMON = $(FLOW_LIB)/common.tcl $(FLOW_LIB)/report.tcl $(FLOW)/setup.tcl

.PHONY: ci synth partition-views floorplan place spares cts route final eco abstract image \
	ci-place check-place check-floorplan equivalence early signoff clean-level timing-report

synth:
	@test -n "$(RTL_FILES)" || { echo "no RTL files for $(LEVEL) (is $(DESIGN_JSON) there?)"; exit 1; }
	$(call stage,synth,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl,$(SYNTH))

# A revision's RTL is the base's with its patch applied
ifneq ($(ECO_BASE),)
synth: eco-source
endif

# A level with partitions needs their views first
partition-views:
	@for partition in $(PARTITIONS); do $(MAKE) --no-print-directory abstract LEVEL=$$partition || exit 1; done

floorplan: synth partition-views
	$(call stage,floorplan,$(BUILD)/synth.v $(SDC_FUNC) $(LIB_COMMON) $(FLOW_LIB)/floorplan.tcl \
		$(FLOW_LIB)/macros.tcl $(FLOW_LIB)/pins.tcl $(FLOW_LIB)/pdn.tcl $(FLOW_LIB)/scan.tcl \
		$(FLOW)/floorplan.tcl $(MACRO_LEFS) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF),$(PNR) $(FLOW_LIB)/floorplan.tcl)

place: floorplan
	$(call stage,place,$(BUILD)/floorplan.odb $(LIB_COMMON) $(FLOW_LIB)/place.tcl $(FLOW_LIB)/scan.tcl \
		$(FLOW_LIB)/pins.tcl $(wildcard $(FLOW)/first_placement.tcl),$(PNR) $(FLOW_LIB)/place.tcl)

# Spare cell groups, fixed in the placed rows before the clock tree
spares: place
	$(call stage,spares,$(BUILD)/place.odb $(LIB_COMMON) $(FLOW_LIB)/spares.tcl $(FLOW)/spares.tcl,$(PNR) $(FLOW_LIB)/spares.tcl)

cts: spares
	$(call stage,cts,$(BUILD)/spares.odb $(LIB_COMMON) $(FLOW_LIB)/cts.tcl $(FLOW)/clock.tcl,$(PNR) $(FLOW_LIB)/cts.tcl)

ifeq ($(ECO_BASE),)
route: cts
	$(call stage,route,$(BUILD)/cts.odb $(LIB_COMMON) $(FLOW_LIB)/route.tcl,$(PNR) $(FLOW_LIB)/route.tcl)
else ifneq ($(METAL_ECO_FROM),)
# A metal-only revision wires its change from the base level's spare cells,
# in the base's final database. Its registers take the names that the
# all-layer revision's synthesis gives them.
route:
	@$(MAKE) --no-print-directory eco LEVEL=$(ECO_BASE) THREADS=$(THREADS) ABSTRACT_FROM=$(ABSTRACT_FROM)
	@$(MAKE) --no-print-directory synth LEVEL=$(METAL_ECO_FROM) THREADS=$(THREADS)
	$(call stage,route,build/$(ECO_BASE)/final.odb build/$(ECO_BASE)/scan_chains.txt build/$(METAL_ECO_FROM)/synth.v \
		$(SDC_FUNC) $(SDC_RESTATED) $(LIB_COMMON) $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/eco_netlist.tcl $(FLOW_LIB)/metal_eco.tcl $(FLOW)/metal_eco.tcl \
		scripts/spare_assign.py, \
		ECO_BASE_BUILD=build/$(ECO_BASE) ECO_SYNTH=build/$(METAL_ECO_FROM)/synth.v $(PNR) $(FLOW_LIB)/metal_eco.tcl)
else
# A functional ECO level starts from its base level's final database. The
# cones that the change adds are listed from the two syntheses and built there.
route: synth partition-views
	@$(MAKE) --no-print-directory eco LEVEL=$(ECO_BASE) THREADS=$(THREADS) ABSTRACT_FROM=$(ABSTRACT_FROM)
	$(call stage,route,build/$(ECO_BASE)/final.odb build/$(ECO_BASE)/synth.v build/$(ECO_BASE)/scan_chains.txt \
		$(BUILD)/synth.v scripts/eco_cones.py $(LIB_COMMON) $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/eco_netlist.tcl $(FLOW_LIB)/functional_eco.tcl \
		$(FLOW)/functional_eco.tcl, \
		python3 scripts/eco_cones.py build/$(ECO_BASE)/synth.v $(BUILD)/synth.v $(BUILD)/eco_cones.tcl \
			--liberty $(LIBS_SS) $(MACRO_LIBS_SS) && \
		ECO_BASE_BUILD=build/$(ECO_BASE) $(PNR) $(FLOW_LIB)/functional_eco.tcl)
endif

# The GDS is the final DEF merged with the cells' layouts by KLayout. The kit's
# SRAMs have no layout, so their cells stay empty. The merge's dates are set to
# zero, so that the same layout always gives the same file.
GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(foreach p,$(PARTITIONS),build/$(p)/final.gds)
LEF_FILES = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
define merge_gds
sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(LEF_FILES),<lef-files>$(abspath $(lef))</lef-files>)#' \
	$(PLATFORM_DIR)/KLayout/asap7.lyt > $(BUILD)/klayout.lyt && \
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(BUILD)/final.def \
	-rd in_files="$(GDS_FILES)" -rd seal_file= -rd layer_map= -rd tech_file=$(BUILD)/klayout.lyt \
	-rd out_file=$(BUILD)/final.gds -r $(FLOW_HOME)/util/def2stream.py && \
python3 scripts/gds_dates.py $(BUILD)/final.gds
endef

final: route
	$(call stage,final,$(BUILD)/route.odb $(LIB_COMMON) $(FLOW_LIB)/final.tcl $(GDS_FILES) scripts/gds_dates.py, \
		$(PNR) $(FLOW_LIB)/final.tcl && $(merge_gds))

# Timing ECO of a level whose config.mk sets TIMING_ECO: hold and setup mended on
# extracted wires of the routed database. It writes the final stage's files
# again, and the GDS from them, so sign-off, the partition views and the top
# take the ECO'd layout. The ECO repairs on OpenROAD's extraction of the
# routed DEF, which times as sign-off does (flow/lib/eco_parasitics.tcl);
# ECO_PARASITICS=DIR reads a sign-off run's SS.spef and FF.spef of the routed
# layout in its place.
ECO_PARASITICS ?=
eco_spefs = $(if $(ECO_PARASITICS),$(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef)
eco: final
ifneq ($(TIMING_ECO),)
	$(call stage,eco,$(BUILD)/route.odb $(BUILD)/final.stamp $(LIB_COMMON) $(FLOW_LIB)/eco.tcl \
		$(FLOW_LIB)/eco_parasitics.tcl $(FLOW)/eco.tcl $(eco_spefs) $(GDS_FILES) scripts/gds_dates.py, \
		$(if $(ECO_PARASITICS),,openroad -no_splash -exit -threads $(THREADS) $(FLOW_LIB)/eco_parasitics.tcl &&) \
		ECO_PARASITICS=$(or $(ECO_PARASITICS),$(BUILD)/eco/parasitics) $(PNR) $(FLOW_LIB)/eco.tcl && $(merge_gds))
endif

# Partition views for the top, from the placed layout or, with ABSTRACT_FROM=final, the final one.
# OpenROAD writes them from the DEF, because its timing is the one that sign-off
# uses: the router's own read the statistics partition's slowest path 134 ps
# later on the same parasitics, which made its view fail the top's period.
ABSTRACT_FROM ?= place
abstract: $(if $(filter final,$(ABSTRACT_FROM)),eco,$(ABSTRACT_FROM))
	$(call stage,abstract,$(BUILD)/$(ABSTRACT_FROM).def $(SDC_FUNC) $(LIB_COMMON) $(FLOW_LIB)/abstract.tcl, \
		for corner in ss ff tt; do CORNER=$$corner STAGE=$(ABSTRACT_FROM) \
			openroad -no_splash -exit -threads $(THREADS) $(FLOW_LIB)/abstract.tcl || exit 1; done)

# Final timing as sign-off takes it: OpenROAD's extraction of the final DEF,
# each mode at each corner in a session of its own
timing-report: eco
	$(call stage,timing_report,$(BUILD)/final.def $(SDC_FUNC) $(SDC_FUNC:.func.sdc=.shift.sdc) \
		$(FLOW)/setup.tcl $(FLOW_LIB)/timing_report.tcl $(MACRO_LIBS_SS) $(MACRO_LIBS_FF), \
		rm -rf $(BUILD)/reports/timing && \
		for run in func:ss func:ff shift:ss shift:ff; do \
			MODE=$${run%:*} CORNER=$${run#*:} openroad -no_splash -exit -threads $(THREADS) \
				$(FLOW_LIB)/timing_report.tcl || exit 1; \
		done && \
		grep . $(BUILD)/reports/timing/*.figures)

# Picture of the latest placed database
image: place
	openroad -no_splash -exit -threads $(THREADS) scripts/image.tcl > $(BUILD)/logs/image.log 2>&1

# Continuous integration: placement, its checks, the floorplan targets and the proof
# Checks of every landing, the README's test command
ci:
	bash scripts/ci.sh

ci-place: place check-place check-floorplan equivalence

check-place: place
	@STAGE=place $(PNR) $(FLOW_LIB)/check_place.tcl > $(BUILD)/logs/check_place.log 2>&1 || { tail -30 $(BUILD)/logs/check_place.log; exit 1; }
	@tail -3 $(BUILD)/logs/check_place.log

CHECK_STAGE ?= place
check-floorplan: $(CHECK_STAGE)
	@STAGE=$(CHECK_STAGE) openroad -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl \
		> $(BUILD)/logs/check_floorplan.log 2>&1 || { grep -E "^(PASS|FAIL|INFO|Error)" $(BUILD)/logs/check_floorplan.log; exit 1; }
	@grep -E "^(PASS|FAIL|INFO)" $(BUILD)/logs/check_floorplan.log

equivalence: place
	@tools/equivalence.sh place

# Early sign-off on the placed DEF, or with EARLY_FROM=synth on the netlist
EARLY_FROM ?= place
early_input = $(if $(filter synth,$(EARLY_FROM)),$(BUILD)/synth.v,$(BUILD)/$(EARLY_FROM).def)
early: $(EARLY_FROM)
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --early $(early_input)

# Every level from its RTL to GDS, all three revisions, sign-off and the project's
# own checks, as one command: make -j3 -k signoff. Each partition is built to
# its final stage, ECO included, and its views are written from there; its
# sign-off then runs while the top is laid out. A top's sign-off reads its
# partitions' reports and runs last, and the three tops' sign-offs run one after
# the other. Every later make call names the final views too, or the
# partitions' views would be written again from their placed layouts.
SIGNOFF_JOBS ?= 4
# SIGNOFF_ARGS=--record renews runs/signoff.csv with the run's figures, after
# a change that moves them
SIGNOFF_ARGS ?=
# A top's sign-off runs alone once the partitions' are done, so it takes more
# of the machine; its drc windows are most of its time
TOP_SIGNOFF_JOBS ?= 10
PARTITION_LEVELS = ahm_slice ahm_stats ahm_slice_eco ahm_slice_metal
SIGNOFF_LEVELS = $(LEVELS) ahm_slice_eco ahm_top_eco ahm_slice_metal ahm_top_metal

.PHONY: $(addprefix views-,$(PARTITION_LEVELS)) $(addprefix signoff-,$(SIGNOFF_LEVELS)) \
	build-ahm_top build-ahm_top_eco build-ahm_top_metal signoff-checks signoff-checks-eco signoff-checks-metal \
	timing-reports

$(addprefix views-,$(PARTITION_LEVELS)): views-%:
	$(MAKE) --no-print-directory abstract LEVEL=$* ABSTRACT_FROM=final

views-ahm_slice_eco: views-ahm_slice
# The metal-only revision names its registers from the all-layer revision's synthesis
views-ahm_slice_metal: views-ahm_slice_eco

build-ahm_top: views-ahm_slice views-ahm_stats
	$(MAKE) --no-print-directory eco LEVEL=ahm_top ABSTRACT_FROM=final

build-ahm_top_eco: build-ahm_top views-ahm_slice_eco
	$(MAKE) --no-print-directory eco LEVEL=ahm_top_eco ABSTRACT_FROM=final

build-ahm_top_metal: build-ahm_top_eco views-ahm_slice_metal
	$(MAKE) --no-print-directory eco LEVEL=ahm_top_metal ABSTRACT_FROM=final

signoff-ahm_slice signoff-ahm_stats signoff-ahm_slice_eco signoff-ahm_slice_metal: signoff-%: views-%
signoff-ahm_top: build-ahm_top signoff-ahm_slice signoff-ahm_stats
signoff-ahm_top_eco: build-ahm_top_eco signoff-ahm_slice_eco signoff-ahm_stats signoff-ahm_top
signoff-ahm_top_metal: build-ahm_top_metal signoff-ahm_slice_metal signoff-ahm_stats signoff-ahm_top_eco

# A level's floorplan targets and its sign-off both run, and either failure fails it
$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan LEVEL=$* CHECK_STAGE=final ABSTRACT_FROM=final || status=1; \
	signoff run signoff/$*.toml -j $(if $(filter ahm_top%,$*),$(TOP_SIGNOFF_JOBS),$(SIGNOFF_JOBS)) --out build/signoff/$* \
		$(SIGNOFF_ARGS) || status=1; \
	exit $$status

signoff-checks: signoff-ahm_top
	$(MAKE) --no-print-directory checks

signoff-checks-eco: signoff-ahm_top_eco
	$(MAKE) --no-print-directory checks-eco

signoff-checks-metal: signoff-ahm_top_metal
	$(MAKE) --no-print-directory checks-metal

# The flow's final timing of every level, as sign-off takes it, beside the sign-offs
TIMED_LEVELS = $(PARTITION_LEVELS) ahm_top ahm_top_eco ahm_top_metal
timing-reports: $(addprefix views-,$(PARTITION_LEVELS)) build-ahm_top build-ahm_top_eco build-ahm_top_metal
	@for level in $(TIMED_LEVELS); do \
		$(MAKE) --no-print-directory timing-report LEVEL=$$level ABSTRACT_FROM=final THREADS=2 || exit 1; \
	done

# The hand-off views follow once every sign-off has ended, passed or not
signoff: signoff-checks signoff-checks-eco signoff-checks-metal timing-reports .WAIT handoff

clean-level:
	rm -rf $(BUILD)

include scripts/checks.mk
include eco/eco.mk
include scripts/handoff.mk
