# Hand-off views of the three revisions for radio unit integration

HANDOFF = build/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_THREADS ?= 2
HANDOFF_REVISIONS = base clip metal
HANDOFF_LEVELS_base = ahm_slice ahm_stats ahm_top
HANDOFF_LEVELS_clip = ahm_slice_eco ahm_stats ahm_top_eco
HANDOFF_LEVELS_metal = ahm_slice_metal ahm_stats ahm_top_metal
# Partitions come first, since a top's views are written from theirs
HANDOFF_ORDER = ahm_slice ahm_stats ahm_slice_eco ahm_slice_metal ahm_top ahm_top_eco ahm_top_metal

# A top's slack from the hand-off views may differ from its sign-off figures
# by this much (ns)
HANDOFF_TOLERANCE ?= 0.002
# Sign-off report whose slack figures the top's hand-off timing must give.
# Another run may stand in, but only one whose recorded inputs match the
# final layout that is handed off.
HANDOFF_TIMING_REPORT_ahm_top ?= build/signoff/ahm_top/report.json
HANDOFF_TIMING_REPORT_ahm_top_eco ?= build/signoff/ahm_top_eco/report.json
HANDOFF_TIMING_REPORT_ahm_top_metal ?= build/signoff/ahm_top_metal/report.json

HANDOFF_CORNERS = ss tt ff
HANDOFF_SPEF_CORNERS = ss ff
HANDOFF_MODES = func shift

.PHONY: handoff handoff-views handoff-copy handoff-check handoff-manifest handoff-bad-inputs

# Views of every level, then each revision's folder, its readback and manifest.
# A revision whose readback fails gets no manifest, and the target fails.
handoff:
	@mkdir -p $(HANDOFF_WORK)
	@for level in $(HANDOFF_ORDER); do \
		$(MAKE) --no-print-directory handoff-views LEVEL=$$level || exit 1; \
	done
	@status=0; \
	for revision in $(HANDOFF_REVISIONS); do \
		case $$revision in base) levels="$(HANDOFF_LEVELS_base)";; clip) levels="$(HANDOFF_LEVELS_clip)";; \
			metal) levels="$(HANDOFF_LEVELS_metal)";; esac; \
		rm -rf $(HANDOFF)/$$revision $(HANDOFF_WORK)/$$revision; \
		mkdir -p $(HANDOFF)/$$revision $(HANDOFF_WORK)/$$revision; \
		result=0; \
		for level in $$levels; do \
			$(MAKE) --no-print-directory handoff-copy LEVEL=$$level REVISION=$$revision || result=1; \
		done; \
		if [ $$result -eq 0 ]; then \
			for level in $$levels; do \
				$(MAKE) --no-print-directory handoff-check LEVEL=$$level REVISION=$$revision || result=1; \
			done; \
		fi; \
		if [ $$result -eq 0 ]; then \
			$(MAKE) --no-print-directory handoff-manifest REVISION=$$revision || result=1; \
		fi; \
		if [ $$result -eq 0 ]; then echo "handoff $$revision: PASS"; else echo "handoff $$revision: FAILED"; status=1; fi; \
	done; \
	exit $$status

# Settings of one level, for the targets below that run with LEVEL set
HANDOFF_LEVEL_WORK = $(HANDOFF_WORK)/$(LEVEL)
SDC_SHIFT = $(SDC_FUNC:.func.sdc=.shift.sdc)
HANDOFF_TOP_LAYER = $(firstword $(shell sed -n 's/^set top_routing_layer *//p' $(FLOW)/setup.tcl \
	$(if $(ECO_BASE),flow/$(ECO_BASE)/setup.tcl)))
KIT_LEFS = $(foreach m,$(KIT_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
KIT_LIBS = $(foreach m,$(KIT_MACROS),$(LIB_DIR)/$(m).lib)

# The kit's clock gates carry a when condition on the clock arc, with which
# OpenSTA passes no clock through a gate whose test enable is held high, so
# shift mode would lose every gated register. Timing and the port budgets are
# taken with a copy of the flop libraries without it, as sign-off takes them.
timing_libs = $(foreach lib,$(LIBS_$(1)),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_WORK)/liberty/$(notdir $(lib)),$(lib)))
HANDOFF_LIBERTY = $(foreach corner,SS TT FF,$(call timing_libs,$(corner)))

$(HANDOFF_WORK)/liberty/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/' $< > $@.new
	@test $$(diff $< $@.new | grep -c '^<') -gt 0 || { echo "handoff: no clock gate condition found in $<"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# Level views
# LEF, Liberty and parasitics come from the flow's own view script, run on the
# final layout in a folder of the hand-off, with the partitions' hand-off views
# in place of the build's.
handoff-views: $(HANDOFF_LEVEL_WORK)/sdc.done

$(HANDOFF_LEVEL_WORK)/final.def: $(BUILD)/final.def
	@test -s $< || { echo "handoff $(LEVEL): $< is missing or empty"; exit 1; }
	@mkdir -p $(@D) && ln -sfn $(abspath $<) $@

partition_views = $(foreach p,$(PARTITIONS),$(HANDOFF_WORK)/$(p)/abstract/$(p)$(1))

$(HANDOFF_LEVEL_WORK)/abstract.done: $(HANDOFF_LEVEL_WORK)/final.def $(SDC_FUNC) $(FLOW_LIB)/abstract.tcl \
		$(FLOW)/setup.tcl $(foreach p,$(PARTITIONS),$(HANDOFF_WORK)/$(p)/abstract.done)
	@mkdir -p $(HANDOFF_LEVEL_WORK)/logs
	@rm -f $@
	@for corner in $(HANDOFF_CORNERS); do \
		echo "handoff $(LEVEL): $$corner views"; \
		BUILD=$(HANDOFF_LEVEL_WORK) STAGE=final CORNER=$$corner \
		MACRO_LEFS="$(KIT_LEFS) $(call partition_views,.lef)" \
		MACRO_LIBS_SS="$(KIT_LIBS) $(call partition_views,_ss.lib)" \
		MACRO_LIBS_TT="$(KIT_LIBS) $(call partition_views,_tt.lib)" \
		MACRO_LIBS_FF="$(KIT_LIBS) $(call partition_views,_ff.lib)" \
		openroad -no_splash -exit -threads $(HANDOFF_THREADS) $(FLOW_LIB)/abstract.tcl \
			> $(HANDOFF_LEVEL_WORK)/logs/views_$$corner.log 2>&1 || \
			{ tail -20 $(HANDOFF_LEVEL_WORK)/logs/views_$$corner.log; echo "handoff $(LEVEL): $$corner views FAILED"; exit 1; }; \
	done
	@touch $@

# Constraints with the port budgets resolved on the final layout, one file for
# each mode and corner, because each corner picks its own reference register
HANDOFF_DESIGN = LEVEL=$(LEVEL) DESIGN_TOP=$(DESIGN_TOP) NETLIST=$(BUILD)/final.v \
	HANDOFF_LEFS="$(TECH_LEF) $(CELL_LEFS) $(KIT_LEFS) $(call partition_views,.lef)"

$(HANDOFF_LEVEL_WORK)/sdc.done: $(HANDOFF_LEVEL_WORK)/abstract.done $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/final.v \
		scripts/handoff_sdc.tcl $(HANDOFF_LIBERTY)
	@test -s $(BUILD)/final.v || { echo "handoff $(LEVEL): $(BUILD)/final.v is missing or empty"; exit 1; }
	@rm -f $@
	@mkdir -p $(HANDOFF_LEVEL_WORK)/sdc
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_SPEF_CORNERS); do \
		case $$corner in ss) libs="$(call timing_libs,SS) $(KIT_LIBS) $(call partition_views,_ss.lib)";; \
			ff) libs="$(call timing_libs,FF) $(KIT_LIBS) $(call partition_views,_ff.lib)";; esac; \
		echo "handoff $(LEVEL): $$mode constraints at $$corner"; \
		$(HANDOFF_DESIGN) HANDOFF_LIBS="$$libs" MODE=$$mode CORNER=$$corner \
			SDC=$(SDC_FUNC:.func.sdc=.$$mode.sdc) SPEF=$(HANDOFF_LEVEL_WORK)/abstract/$(LEVEL).spef \
			OUT=$(HANDOFF_LEVEL_WORK)/sdc/$(LEVEL)_$${mode}_$$corner.sdc \
			openroad -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff_sdc.tcl \
			> $(HANDOFF_LEVEL_WORK)/logs/sdc_$${mode}_$$corner.log 2>&1 || \
			{ tail -20 $(HANDOFF_LEVEL_WORK)/logs/sdc_$${mode}_$$corner.log; echo "handoff $(LEVEL): $$mode constraints FAILED"; exit 1; }; \
	done; done
	@touch $@

# One revision's folder of a level
HANDOFF_DIR = $(HANDOFF)/$(REVISION)
HANDOFF_LEVEL_DIR = $(HANDOFF_DIR)/$(LEVEL)
# source:name pairs, the name inside the level's folder. The kit has one set of
# RC rules, so the slow and fast parasitics are the same extraction.
handoff_files = $(BUILD)/final.gds:$(LEVEL).gds \
	$(BUILD)/final.v:$(LEVEL).v \
	$(HANDOFF_LEVEL_WORK)/abstract/$(LEVEL).lef:$(LEVEL).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LEVEL_WORK)/abstract/$(LEVEL)_$(corner).lib:$(LEVEL)_$(corner).lib) \
	$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF_LEVEL_WORK)/abstract/$(LEVEL).spef:$(LEVEL)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SPEF_CORNERS), \
		$(HANDOFF_LEVEL_WORK)/sdc/$(LEVEL)_$(mode)_$(corner).sdc:$(LEVEL)_$(mode)_$(corner).sdc))

# A SPEF file carries the time it was written in its *DATE line. The hand-off
# gives it the commit's date instead (UTC), so that every file of a hand-off
# repeats byte for byte for one commit.
HANDOFF_DATE := $(shell TZ=UTC0 git log -1 --format=%cd --date=format-local:'%a %b %d %H:%M:%S %Y' 2>/dev/null)

handoff-copy:
	@test -n "$(REVISION)" || { echo "handoff-copy: REVISION is not set"; exit 1; }
	@test -n "$(HANDOFF_DATE)" || { echo "handoff-copy: no commit date from git"; exit 1; }
	@mkdir -p $(HANDOFF_LEVEL_DIR)
	@status=0; \
	for pair in $(handoff_files); do \
		source=$${pair%%:*}; name=$${pair##*:}; \
		if [ -s $$source ]; then \
			case $$name in \
			*.spef) grep -q '^\*DATE ' $$source || { echo "handoff $(REVISION) $(LEVEL): $$source has no *DATE line"; status=1; }; \
				sed 's/^\*DATE .*/*DATE "$(HANDOFF_DATE)"/' $$source > $(HANDOFF_LEVEL_DIR)/$$name || status=1;; \
			*) cp $$source $(HANDOFF_LEVEL_DIR)/$$name || status=1;; \
			esac; \
		else echo "handoff $(REVISION) $(LEVEL): $$source is missing or empty"; status=1; fi; \
	done; \
	exit $$status

# Readback of one level's views in its revision folder: LEF and Liberty link
# the level's netlist at every corner, the GDS matches the LEF, and a top's
# timing from the hand-off files gives its sign-off slack.
HANDOFF_CHECK_WORK ?= $(HANDOFF_WORK)/$(REVISION)/$(LEVEL)
HANDOFF_CHECKS ?= link gds timing
HANDOFF_LINK_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_TIMING_MODES ?= $(HANDOFF_MODES)
HANDOFF_TIMING_CORNERS ?= $(HANDOFF_SPEF_CORNERS)
handoff_views_in = $(foreach p,$(PARTITIONS),$(HANDOFF_DIR)/$(p)/$(p)$(1))
HANDOFF_TIMING_REPORT = $(HANDOFF_TIMING_REPORT_$(LEVEL))

handoff-check:
	@test -n "$(REVISION)" || { echo "handoff-check: REVISION is not set"; exit 1; }
	@mkdir -p $(HANDOFF_CHECK_WORK)
	@status=0; \
	for corner in $(if $(filter link,$(HANDOFF_CHECKS)),$(HANDOFF_LINK_CORNERS)); do \
		case $$corner in ss) libs="$(LIBS_SS)";; tt) libs="$(LIBS_TT)";; ff) libs="$(LIBS_FF)";; esac; \
		log=$(HANDOFF_CHECK_WORK)/link_$$corner.log; \
		LEVEL=$(LEVEL) DESIGN_TOP=$(DESIGN_TOP) CORNER=$$corner TOP_LAYER=$(HANDOFF_TOP_LAYER) \
			NETLIST=$(HANDOFF_LEVEL_DIR)/$(LEVEL).v LEF=$(HANDOFF_LEVEL_DIR)/$(LEVEL).lef \
			LIBERTY=$(HANDOFF_LEVEL_DIR)/$(LEVEL)_$$corner.lib PARTITIONS="$(PARTITIONS)" \
			HANDOFF_LEFS="$(TECH_LEF) $(CELL_LEFS) $(KIT_LEFS) $(call handoff_views_in,.lef)" \
			HANDOFF_LIBS="$$libs $(KIT_LIBS) $(call handoff_views_in,_$$corner.lib)" \
			openroad -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff_link.tcl > $$log 2>&1 \
			&& ! grep -q '^\[ERROR' $$log || status=1; \
		grep -E '^(PASS|FAIL)|^Error|^\[ERROR' $$log || { echo "FAIL $(LEVEL) link at $$corner: no result in $$log"; status=1; }; \
	done; \
	if [ -n "$(filter gds,$(HANDOFF_CHECKS))" ]; then \
		log=$(HANDOFF_CHECK_WORK)/gds.log; \
		$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_LEVEL_DIR)/$(LEVEL).gds $(HANDOFF_LEVEL_DIR)/$(LEVEL).lef \
			$(DESIGN_TOP) $(foreach p,$(PARTITIONS),$(HANDOFF_DIR)/$(p)/$(p).gds) > $$log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL)|Error' $$log || { echo "FAIL $(LEVEL) gds: no result in $$log"; status=1; }; \
	fi; \
	for mode in $(if $(and $(PARTITIONS),$(filter timing,$(HANDOFF_CHECKS))),$(HANDOFF_TIMING_MODES)); do \
		for corner in $(HANDOFF_TIMING_CORNERS); do \
			case $$corner in ss) libs="$(call timing_libs,SS)";; ff) libs="$(call timing_libs,FF)";; esac; \
			log=$(HANDOFF_CHECK_WORK)/timing_$${mode}_$$corner.log; \
			LEVEL=$(LEVEL) DESIGN_TOP=$(DESIGN_TOP) MODE=$$mode CORNER=$$corner \
				NETLIST=$(HANDOFF_LEVEL_DIR)/$(LEVEL).v SPEF=$(HANDOFF_LEVEL_DIR)/$(LEVEL)_$$corner.spef \
				SDC=$(HANDOFF_LEVEL_DIR)/$(LEVEL)_$${mode}_$$corner.sdc \
				HANDOFF_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call handoff_views_in,.lef)" \
				HANDOFF_LIBS="$$libs $(call handoff_views_in,_$$corner.lib)" \
				REPORT=$(HANDOFF_TIMING_REPORT) LAYOUT=$(BUILD)/final.def TOLERANCE=$(HANDOFF_TOLERANCE) \
				FIGURES=$(HANDOFF_CHECK_WORK)/timing_$${mode}_$$corner.tsv \
				openroad -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff_timing.tcl > $$log 2>&1 \
				&& ! grep -q '^\[ERROR' $$log || status=1; \
			grep -E '^(PASS|FAIL)|^Error|^\[ERROR' $$log || { echo "FAIL $(LEVEL) timing: no result in $$log"; status=1; }; \
		done; \
	done; \
	exit $$status

# Each readback must refuse a bad input once: a truncated LEF, a Liberty
# without its cell, a GDS with another top cell, constraints with another
# clock period, and an empty view. Each case is a copy of a revision folder,
# of links but for the one bad file.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_BAD_REVISION ?= clip
bad_top = $(lastword $(HANDOFF_LEVELS_$(HANDOFF_BAD_REVISION)))

handoff-bad-inputs:
	@status=0; \
	for case in lef liberty gds timing empty; do \
		dir=$(HANDOFF_BAD)/$$case; \
		rm -rf $$dir && mkdir -p $$dir/$(HANDOFF_BAD_REVISION) || exit 1; \
		for level in $(HANDOFF_LEVELS_$(HANDOFF_BAD_REVISION)); do \
			test -d $(HANDOFF)/$(HANDOFF_BAD_REVISION)/$$level || { echo "handoff-bad-inputs: no $(HANDOFF_BAD_REVISION) hand-off, run make handoff"; exit 1; }; \
			mkdir -p $$dir/$(HANDOFF_BAD_REVISION)/$$level; \
			ln -s $(abspath $(HANDOFF))/$(HANDOFF_BAD_REVISION)/$$level/* $$dir/$(HANDOFF_BAD_REVISION)/$$level/; \
		done; \
		good=$(HANDOFF)/$(HANDOFF_BAD_REVISION); bad=$$dir/$(HANDOFF_BAD_REVISION); \
		target=handoff-check; \
		case $$case in \
		lef) rm $$bad/ahm_stats/ahm_stats.lef; \
			head -c $$(( $$(stat -c %s $$good/ahm_stats/ahm_stats.lef) / 2 )) $$good/ahm_stats/ahm_stats.lef > $$bad/ahm_stats/ahm_stats.lef; \
			run="LEVEL=ahm_stats HANDOFF_CHECKS=link HANDOFF_LINK_CORNERS=ss";; \
		liberty) rm $$bad/ahm_stats/ahm_stats_ss.lib; \
			{ sed '/^  cell ("ahm_stats") {/,$$d' $$good/ahm_stats/ahm_stats_ss.lib; echo "}"; } > $$bad/ahm_stats/ahm_stats_ss.lib; \
			run="LEVEL=$(bad_top) HANDOFF_CHECKS=link HANDOFF_LINK_CORNERS=ss";; \
		gds) rm $$bad/ahm_stats/ahm_stats.gds; \
			$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
				layout.top_cell().name = "ahm_stats_old"; layout.write(sys.argv[2])' \
				$$good/ahm_stats/ahm_stats.gds $$bad/ahm_stats/ahm_stats.gds; \
			run="LEVEL=ahm_stats HANDOFF_CHECKS=gds";; \
		timing) rm $$bad/$(bad_top)/$(bad_top)_func_ss.sdc; \
			sed 's/^create_clock -name clk -period 943.0000 /create_clock -name clk -period 933.0000 /' \
				$$good/$(bad_top)/$(bad_top)_func_ss.sdc > $$bad/$(bad_top)/$(bad_top)_func_ss.sdc; \
			run="LEVEL=$(bad_top) HANDOFF_CHECKS=timing HANDOFF_TIMING_MODES=func HANDOFF_TIMING_CORNERS=ss";; \
		empty) rm $$bad/ahm_stats/ahm_stats_ff.spef; : > $$bad/ahm_stats/ahm_stats_ff.spef; \
			target=handoff-manifest; run="";; \
		esac; \
		if $(MAKE) --no-print-directory $$target $$run REVISION=$(HANDOFF_BAD_REVISION) HANDOFF=$$dir \
			HANDOFF_CHECK_WORK=$$dir/logs > $$dir/check.log 2>&1; then \
			echo "FAIL readback took the bad $$case"; status=1; \
		else \
			echo "PASS readback refused the bad $$case:"; grep -E '^(FAIL|Error)|ERROR' $$dir/check.log | grep -v '^make' | head -4; \
		fi; \
	done; \
	exit $$status

# Manifest of a revision that passed its readback
HANDOFF_LEVELS ?= $(HANDOFF_LEVELS_$(REVISION))
handoff-manifest:
	@tclsh scripts/handoff_manifest.tcl $(HANDOFF_DIR) $(REVISION) $(HANDOFF_WORK)/$(REVISION) $(HANDOFF_LEVELS)
