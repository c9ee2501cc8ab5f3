# Project checks beside the sign-off command, on the final databases of every level

CHECKS = build/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 3600
SIM_MODELS = $(CHECKS)/models

# Sign-off's folder of each level, with its exported netlist, parasitics and power
SIGNOFF_OUT ?= build/signoff

ECO_LEVELS = ahm_slice_eco ahm_top_eco ahm_slice_metal ahm_top_metal
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ahm_top.json"))["files"]))')

.PHONY: checks checks-eco checks-metal check-clock-leaves clock-leaves-tsv sim-models check-spares check-scan check-reset check-reset-eco check-top-eco-unchanged check-latency check-pass-count check-macro-power check-flat-timing check-gds-layers \
	$(addprefix check-scan-,$(LEVELS) $(ECO_LEVELS)) $(addprefix check-spares-,$(LEVELS) $(ECO_LEVELS))

# Every check runs, and the first failure still fails the whole
checks:
	@status=0; \
	for check in check-spares check-scan check-reset check-latency check-pass-count check-macro-power check-flat-timing; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "checks: FAILED"; else echo "checks: PASS"; fi; \
	exit $$status

# The same checks on the clipping revision
checks-eco:
	@status=0; \
	for check in check-top-eco-unchanged check-spares-ahm_slice_eco check-spares-ahm_top_eco check-scan-ahm_slice_eco check-scan-ahm_top_eco check-reset-eco; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory check-flat-timing FLAT_TOP=ahm_top_eco FLAT_MODULE=ahm_top \
		FLAT_PARTITIONS="ahm_slice ahm_slice_eco ahm_stats ahm_stats" || status=1; \
	if [ $$status -ne 0 ]; then echo "checks-eco: FAILED"; else echo "checks-eco: PASS"; fi; \
	exit $$status

# The same on the metal-only revision, with the layer comparison of its GDS
# against the base's at the slice and at the top
checks-metal:
	@status=0; \
	$(MAKE) --no-print-directory check-top-eco-unchanged ECO_TOP=build/ahm_top_metal || status=1; \
	for check in check-spares-ahm_slice_metal check-spares-ahm_top_metal check-scan-ahm_slice_metal check-scan-ahm_top_metal; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	for level in slice top; do \
		$(MAKE) --no-print-directory check-gds-layers GDS_BASE=build/ahm_$$level/final.gds \
			GDS_NEW=build/ahm_$${level}_metal/final.gds GDS_REPORT=$(CHECKS)/gds_layers_ahm_$$level.rst || status=1; \
	done; \
	$(MAKE) --no-print-directory check-clock-leaves || status=1; \
	$(MAKE) --no-print-directory check-flat-timing FLAT_TOP=ahm_top_metal FLAT_MODULE=ahm_top \
		FLAT_PARTITIONS="ahm_slice ahm_slice_metal ahm_stats ahm_stats" || status=1; \
	if [ $$status -ne 0 ]; then echo "checks-metal: FAILED"; else echo "checks-metal: PASS"; fi; \
	exit $$status

sim-models:
	@tclsh scripts/sim_cells.tcl $(SIM_MODELS) > /dev/null

# $(call bench,NAME,FILES,TOP,LOG) writes the file list and passes only on the bench's PASS line
define bench
	@printf '%s\n' $(2) > $(4:.log=.f)
	@THREADS=$(CHECK_THREADS) SIM_TIMEOUT=$(CHECK_TIMEOUT) tools/simulate.sh --cells $(4) $(4:.log=.f) $(3) || \
		{ grep -sE '^(FAIL|ERROR|unknown)' $(4) | head -20; echo "$(1): FAILED, log in $(4)"; exit 1; }
	@grep -E '^PASS' $(4) || { echo "$(1): no result in $(4)"; exit 1; }
endef

# Spare cell groups of each level's final layout: whole, fixed, unused, their
# share of the cells and the furthest cell's distance from a group. A
# revision keeps its base level's groups and stated distance, and the
# metal-only slice's taken spares are allowed off their tie nets.
SPARE_SETTINGS_ahm_slice_eco = flow/ahm_slice/spares.tcl
SPARE_SETTINGS_ahm_top_eco = flow/ahm_top/spares.tcl
SPARE_SETTINGS_ahm_slice_metal = flow/ahm_slice/spares.tcl
SPARE_SETTINGS_ahm_top_metal = flow/ahm_top/spares.tcl
SPARE_TAKEN_ahm_slice_metal = build/ahm_slice_metal/eco_cells.txt
check-spares:
	@status=0; \
	for level in $(LEVELS); do $(MAKE) --no-print-directory check-spares-$$level || status=1; done; \
	exit $$status

$(addprefix check-spares-,$(LEVELS) $(ECO_LEVELS)): check-spares-%:
	@python3 scripts/check_spares.py $* build/$*/final.def --settings $(or $(SPARE_SETTINGS_$*),flow/$*/spares.tcl) \
		$(if $(SPARE_TAKEN_$*),--taken $(SPARE_TAKEN_$*))

# Scan shift through every chain of each level's final netlist. The top runs
# with the partitions' final netlists.
SCAN_NETLISTS_ahm_slice = build/ahm_slice/final.v
SCAN_NETLISTS_ahm_stats = build/ahm_stats/final.v
SCAN_NETLISTS_ahm_top = build/ahm_top/final.v build/ahm_slice/final.v build/ahm_stats/final.v
SCAN_NETLISTS_ahm_slice_eco = build/ahm_slice_eco/final.v
SCAN_NETLISTS_ahm_top_eco = build/ahm_top_eco/final.v build/ahm_slice_eco/final.v build/ahm_stats/final.v
SCAN_NETLISTS_ahm_slice_metal = build/ahm_slice_metal/final.v
SCAN_NETLISTS_ahm_top_metal = build/ahm_top_metal/final.v build/ahm_slice_metal/final.v build/ahm_stats/final.v

check-scan:
	@status=0; \
	for level in $(LEVELS); do $(MAKE) --no-print-directory check-scan-$$level || status=1; done; \
	exit $$status

$(addprefix check-scan-,$(LEVELS) $(ECO_LEVELS)): check-scan-%: sim-models
	@mkdir -p $(CHECKS)/$*
	@tclsh scripts/scan_plan.tcl $* $(CHECKS)/$*/scan_plan.vh
	$(call bench,scan shift of $*,$(SIM_MODELS)/*.v $(CHECKS)/$*/scan_plan.vh $(SCAN_NETLISTS_$*) \
		tb/ahm_scan_tb.sv,ahm_scan_tb,$(CHECKS)/$*/scan.log)

# Four-state simulation of the whole RTL from reset
RTL_MODELS = $(SIM_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SIM_MODELS)/fakeram_256x128.v $(SIM_MODELS)/fakeram7_64x21.v

check-reset: sim-models
	$(call bench,reset,$(RTL_MODELS) $(TOP_RTL) tb/ahm_reset_tb.sv,ahm_reset_tb,$(CHECKS)/reset.log)

# A revised top keeps the base top's own layout (ECO_TOP names the revision).
# Sign-off's frozen check refuses a start layout equal to the final one, so
# the files are compared here.
ECO_TOP_BASE ?= build/ahm_top
ECO_TOP ?= build/ahm_top_eco
check-top-eco-unchanged:
	@status=0; \
	for file in final.def final.v; do \
		for side in $(ECO_TOP_BASE) $(ECO_TOP); do \
			test -s $$side/$$file || { echo "FAIL $$side/$$file is missing"; exit 1; }; \
		done; \
		if cmp -s $(ECO_TOP_BASE)/$$file $(ECO_TOP)/$$file; then \
			echo "PASS $(notdir $(ECO_TOP)) $$file equals $(ECO_TOP_BASE)/$$file"; \
		else \
			echo "FAIL $(notdir $(ECO_TOP)) $$file differs from $(ECO_TOP_BASE)/$$file"; status=1; \
		fi; \
	done; \
	exit $$status

ECO_TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ahm_top_eco.json"))["files"]))')
check-reset-eco: sim-models eco-source
	@mkdir -p $(CHECKS)/eco
	$(call bench,reset of the clipping revision,$(RTL_MODELS) $(ECO_TOP_RTL) build/eco/source/tb/ahm_reset_tb.sv,ahm_reset_tb,$(CHECKS)/eco/reset.log)

# Lane port to bank write, measured on the RTL
check-latency: sim-models
	$(call bench,latency,$(RTL_MODELS) $(TOP_RTL) tb/ahm_latency_tb.sv,ahm_latency_tb,$(CHECKS)/latency.log)

# The statistics partition's pass count saturates at 255, which takes 256
# passes, far beyond the sign-off bench's time. STATS_RTL can name a changed
# copy of the RTL, on which the check must fail.
STATS_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ahm_stats.json"))["files"]))')
check-pass-count: CHECK_TIMEOUT = 600
check-pass-count: sim-models
	$(call bench,pass count,$(RTL_MODELS) $(STATS_RTL) model/ahm_model.sv tb/ahm_stats_tb.sv tb/ahm_stats_count_tb.sv,ahm_stats_count_tb,$(CHECKS)/pass_count.log)

# SRAM power for the IR analysis, from each partition's sign-off power run
check-macro-power:
	@status=0; \
	for level in ahm_slice ahm_stats; do \
		tclsh scripts/macro_power.tcl $$level $(SIGNOFF_OUT)/$$level/power/instances.tsv signoff/$$level.toml || status=1; \
	done; \
	exit $$status

# Flat timing of the top with every partition's netlist and parasitics, in
# each mode at each corner. It runs in OpenSTA, which keeps the partitions as
# hierarchy, so that their parasitics meet the top's at their pins. OpenROAD
# flattens the netlist and left 578 drivers at the partitions' edges without
# parasitics, and the router's timer read the statistics partition 58 ps
# slower than sign-off on the same netlist and parasitics.
FLAT_TOP ?= ahm_top
FLAT_MODULE ?= $(FLAT_TOP)
FLAT_PARTITIONS ?= ahm_slice ahm_slice ahm_stats ahm_stats
check-flat-timing:
	@mkdir -p $(CHECKS)/flat
	@status=0; \
	rm -f $(CHECKS)/flat/$(FLAT_TOP)/*/*/boundary.tsv; \
	for mode in func shift; do for corner in SS FF; do \
		log=$(CHECKS)/flat/$(FLAT_TOP)_$${mode}_$$corner.log; \
		SIGNOFF_OUT=$(SIGNOFF_OUT) FLAT_TOP=$(FLAT_TOP) FLAT_MODULE=$(FLAT_MODULE) \
			FLAT_PARTITIONS="$(FLAT_PARTITIONS)" FLAT_REPORTS=$(CHECKS)/flat/$(FLAT_TOP) MODE=$$mode CORNER=$$corner \
			timeout $(CHECK_TIMEOUT) sta -no_splash -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL)|^Error|flat_timing:|boundary_budgets:' $$log || { echo "flat timing: no result in $$log"; status=1; }; \
	done; done; \
	python3 scripts/boundary_budgets.py $(FLAT_TOP) $(CHECKS)/flat/$(FLAT_TOP) \
		--out $(CHECKS)/flat/$(FLAT_TOP)/boundary.rst || status=1; \
	exit $$status

# Layer by layer XOR of two GDS files of one level. A metal-only revision
# passes when nothing under GDS_BELOW differs.
GDS_BELOW ?= M2
GDS_REPORT ?= $(CHECKS)/gds_layers.rst
check-gds-layers:
	@test -n "$(GDS_BASE)" -a -n "$(GDS_NEW)" || { echo "FAIL gds layers: give GDS_BASE and GDS_NEW"; exit 1; }
	@mkdir -p $(dir $(GDS_REPORT))
	@$(PYTHON_EXE) scripts/gds_layers.py $(GDS_BASE) $(GDS_NEW) --must-equal-below $(GDS_BELOW) \
		--out $(GDS_REPORT) --threads $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT)

# Clock leaves that the metal-only slice's new flops load: sinks and
# capacitance before and after, and the change of the other sinks' clock
# arrival at the slow corner, on each level's sign-off parasitics
LEAVES_BASE ?= ahm_slice
LEAVES_NEW ?= ahm_slice_metal
clock-leaves-tsv:
	@mkdir -p $(CHECKS)/leaves
	@test -s $(SIGNOFF_OUT)/$(LEVEL)/parasitics/SS.spef || { echo "FAIL clock leaves: no sign-off parasitics of $(LEVEL)"; exit 1; }
	@OUT=$(CHECKS)/leaves/$(LEVEL).tsv SPEF=$(SIGNOFF_OUT)/$(LEVEL)/parasitics/SS.spef \
		openroad -no_splash -exit -threads $(CHECK_THREADS) scripts/clock_leaves.tcl > $(CHECKS)/leaves/$(LEVEL).log 2>&1 || \
		{ tail -5 $(CHECKS)/leaves/$(LEVEL).log; echo "FAIL clock leaves of $(LEVEL)"; exit 1; }

check-clock-leaves:
	@$(MAKE) --no-print-directory clock-leaves-tsv LEVEL=$(LEAVES_BASE)
	@$(MAKE) --no-print-directory clock-leaves-tsv LEVEL=$(LEAVES_NEW)
	@python3 scripts/clock_leaves.py $(CHECKS)/leaves/$(LEAVES_BASE).tsv $(CHECKS)/leaves/$(LEAVES_NEW).tsv \
		> $(CHECKS)/leaves/$(LEAVES_NEW).rst || { cat $(CHECKS)/leaves/$(LEAVES_NEW).rst; exit 1; }
	@cat $(CHECKS)/leaves/$(LEAVES_NEW).rst
