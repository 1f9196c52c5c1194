# ======================================================================
# Makefile    kit, synthesis and layout of the block to GDS
# ======================================================================

DESIGN      ?= hdr_deinterleaver
RTL_FILES   ?= $(sort $(wildcard rtl/*.v))
BUILD       ?= build
KIT_DIR     ?= $(abspath $(BUILD)/kit)
FLOW_BUILD  := $(abspath $(BUILD)/flow)
STAMPS      := $(FLOW_BUILD)/stamps
PLATFORM    ?= $(FLOW_HOME)/platforms/asap7
SDC_FUNC    := $(abspath constraints/$(DESIGN)_func.sdc)
SDC_FILES   := $(sort $(wildcard constraints/*.sdc))

include tools/tools.mk

FINAL_DEF   := $(FLOW_BUILD)/final/$(DESIGN).def
FINAL_GDS   := $(FLOW_BUILD)/final/$(DESIGN).gds
KIT_LEFS     = $(addprefix $(KIT_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
                 asap7sc7p5t_28_L_1x_220121a.lef fakeram7_256x256.lef fakeram7_128x64.lef)
CELL_GDS     = $(addprefix $(KIT_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds)

export DESIGN KIT_DIR FLOW_BUILD SDC_FUNC
export FLOW_DIR := $(abspath flow)

.PHONY: signoff-layout handoff-layout eco-stage
.PHONY: all kit synth floorplan place cts route final check-slvt check-slvt-selftest \
        check-floorplan check-floorplan-selftest check-floorplan-wires-selftest check-route check-route-selftest \
        check-clock-slew check-clock-slew-selftest \
        route-verdict-bad signoff-function signoff-early signoff ci ci-front model cases views handoff \
        images cell-account strip-density clock-report clock-power clock-insertion clock-trace clean FORCE
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, not their
# dates: each stamp is rewritten only when the digest of its inputs
# differs, and stages depend on stamps and on upstream products. The
# digest goes to a file of the shell's own, since calls that run side by
# side refresh the same stamp.
define stamp
$(STAMPS)/$(1).md5: FORCE
	@mkdir -p $(STAMPS)
	@new=$$@.$$$$$$$$; { md5sum $(2); echo '$(3)' | md5sum; } > $$$$new; \
	  if cmp -s $$$$new $$@; then rm -f $$$$new; else mv $$$$new $$@; fi
endef

FLOW_COMMON := flow/settings.tcl tools/tools.mk

$(eval $(call stamp,kit,flow/setup_kit.tcl,$(PLATFORM)))
$(eval $(call stamp,synth,$(SYNTH_SCRIPT) $(RTL_FILES) $(SDC_FILES) tools/tools.mk,$(RTL_FILES)))
$(eval $(call stamp,floorplan,flow/floorplan.tcl flow/pins.tcl $(FLOW_COMMON),))
$(eval $(call stamp,pdn,flow/pdn.tcl $(FLOW_COMMON),))
$(eval $(call stamp,scan_swap,flow/scan_swap.tcl $(FLOW_COMMON),))
$(eval $(call stamp,place_global,flow/place_global.tcl flow/pins.tcl $(SDC_FILES) $(FLOW_COMMON),))
$(eval $(call stamp,scan_stitch,flow/scan_stitch.tcl $(SDC_FILES) $(FLOW_COMMON),))
$(eval $(call stamp,place_detail,flow/place_detail.tcl $(SDC_FILES) $(FLOW_COMMON),))
$(eval $(call stamp,clock_tree,flow/clock_tree.tcl $(FLOW_HOOK_FILES) $(SDC_FILES) $(FLOW_COMMON),))
$(eval $(call stamp,cts,flow/cts.tcl flow/clock_procs.tcl flow/scan_chains.tcl $(SDC_FILES) $(FLOW_COMMON),))
$(eval $(call stamp,route_global,flow/route_global.tcl $(SDC_FILES) $(FLOW_COMMON),))
$(eval $(call stamp,route_detail,flow/route_detail.tcl $(SDC_FILES) $(FLOW_COMMON),))
$(eval $(call stamp,finish,flow/finish.tcl $(SDC_FILES) $(FLOW_COMMON),))
$(eval $(call stamp,eco,flow/eco.tcl flow/clock_procs.tcl $(SDC_FILES) $(FLOW_COMMON),))
$(eval $(call stamp,gds,flow/stream_gds.py,$(CELL_GDS)))
$(eval $(call stamp,views,flow/views.tcl $(SDC_FILES) $(FLOW_COMMON),))

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------
KIT_DONE := $(KIT_DIR)/slvt_removed.txt

kit: $(KIT_DONE)

# The spare stage reads the layout's kit, which it never rebuilds.
ifeq ($(ECO),)
$(KIT_DONE): $(STAMPS)/kit.md5
	tclsh flow/setup_kit.tcl $(PLATFORM) $(KIT_DIR)
endif

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(DESIGN).synth.v

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth.md5 $(KIT_DONE)
	@test -n "$(RTL_FILES)" || { echo "no RTL: set RTL_FILES"; exit 1; }
	@mkdir -p $(@D)
	KIT_DIR=$(KIT_DIR) SYNTH_DIR=$(@D) TOP=$(DESIGN) SDC_FILE=$(SDC_FUNC) THREADS=8 \
	RTL_FILES="$(abspath $(RTL_FILES))" $(SYNTH_CMD) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log || true

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------
# Each stage reads the database of the one before and writes its own.
stage_db = $(FLOW_BUILD)/$(1)/$(DESIGN).odb

define layout_stage
$(call stage_db,$(1)): $(STAMPS)/$(1).md5 $(2)
	@mkdir -p $$(@D)
	$$(PNR_CMD) flow/$(1).tcl > $$(@D)/$(1).log 2>&1 || { tail -20 $$(@D)/$(1).log; exit 1; }
endef

ifeq ($(ECO),)
$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,pdn,$(call stage_db,floorplan)))
$(eval $(call layout_stage,scan_swap,$(call stage_db,pdn)))
$(eval $(call layout_stage,place_global,$(call stage_db,scan_swap)))
$(eval $(call layout_stage,scan_stitch,$(call stage_db,place_global)))
$(eval $(call layout_stage,place_detail,$(call stage_db,scan_stitch)))

$(eval $(call layout_stage,clock_tree,$(call stage_db,place_detail)))
$(eval $(call layout_stage,cts,$(call stage_db,clock_tree)))
$(eval $(call layout_stage,route_global,$(call stage_db,cts)))
$(eval $(call layout_stage,route_detail,$(call stage_db,route_global)))
$(eval $(call layout_stage,finish,$(call stage_db,route_detail)))
$(eval $(call layout_stage,eco,$(call stage_db,finish)))
else
include flow/spares.mk
endif

eco-stage: $(call stage_db,eco)
floorplan: $(call stage_db,pdn)
place: $(call stage_db,place_detail)
cts: $(call stage_db,cts)
route: $(call stage_db,route_detail)
final: $(FINAL_GDS)

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------
# The ECO stage writes the final DEF last. KLayout streams it with the
# platform's layer map; the macros have no layout in the kit.
$(FINAL_GDS): $(STAMPS)/gds.md5 $(call stage_db,eco)
	$(PIN_CPUS) klayout -zz \
	  -rd def_file=$(FINAL_DEF) \
	  -rd tech_file=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(KIT_LEFS)" \
	  -rd cell_gds="$(CELL_GDS)" \
	  -rd empty_cells='fakeram7_.*' \
	  -rd gds_file=$@ \
	  -r flow/stream_gds.py > $(FLOW_BUILD)/final/stream_gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/final/stream_gds.log; exit 1; }

PLACED_DEF    := $(FLOW_BUILD)/place_detail/$(DESIGN).def
CTS_DEF       := $(FLOW_BUILD)/cts/$(DESIGN).def
FLOORPLAN_DEF := $(FLOW_BUILD)/floorplan/$(DESIGN).def
CHECKS        := $(FLOW_BUILD)/checks

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
# The routed database as the final DEF, fillers and all
check-slvt: $(call stage_db,eco)
	CHECK_DEF=$(FINAL_DEF) $(PNR_CMD) flow/check_slvt.tcl

# One cell of the routed design is given its SLVT twin from the
# installed kit; the check must fail on it.
check-slvt-selftest: $(call stage_db,eco)
	@mkdir -p $(CHECKS)
	sed '0,/ INVx1_ASAP7_75t_R /s// INVx1_ASAP7_75t_SL /' $(FINAL_DEF) > $(CHECKS)/slvt_bad.def
	! cmp -s $(FINAL_DEF) $(CHECKS)/slvt_bad.def \
	  || { echo "check-slvt-selftest: no INVx1_ASAP7_75t_R in $(FINAL_DEF)"; exit 1; }
	! CHECK_DEF=$(CHECKS)/slvt_bad.def \
	  CHECK_LEFS=$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(PNR_CMD) flow/check_slvt.tcl > $(CHECKS)/slvt_bad.log 2>&1
	@grep '^slvt' $(CHECKS)/slvt_bad.log
	@grep -q '^slvt_instances 1$$' $(CHECKS)/slvt_bad.log \
	  || { echo "check-slvt-selftest: the check did not count the one SLVT cell"; exit 1; }
	@echo "check-slvt-selftest: the check failed on the SLVT input, as it must"

# The placed targets are judged once the scan chains are stitched, after
# the clock tree, and the routed wiring on the final layout.
ifeq ($(ECO),)
check-floorplan: $(call stage_db,cts) $(call stage_db,eco)
	CHECK_DEF=$(FLOORPLAN_DEF) CHECK_STAGE=floorplan $(PNR_CMD) flow/check_floorplan.tcl
	CHECK_DEF=$(CTS_DEF) CHECK_STAGE=placed $(PNR_CMD) flow/check_floorplan.tcl
	CHECK_DEF=$(FINAL_DEF) CHECK_STAGE=routed $(PNR_CMD) flow/check_floorplan.tcl
else
check-floorplan: $(call stage_db,eco)
	CHECK_DEF=$(FINAL_DEF) CHECK_STAGE=routed CHECK_INVENTORY=$(SPARE_INVENTORY) $(PNR_CMD) flow/check_floorplan.tcl
endif

# The first pool macro is turned to face its neighbour, and in a second
# copy the trunk's rule keeps single spacing on M6; the check must fail
# on each.
check-floorplan-selftest: $(call stage_db,cts)
	@mkdir -p $(CHECKS)
	sed 's/\(- u_pool\.g_macro\\\[0\\\]\.u_sram\.u_macro fakeram7_256x256 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/' \
	  $(CTS_DEF) > $(CHECKS)/floorplan_bad.def
	! cmp -s $(CTS_DEF) $(CHECKS)/floorplan_bad.def \
	  || { echo "check-floorplan-selftest: the first pool macro was not found in $(CTS_DEF)"; exit 1; }
	! CHECK_DEF=$(CHECKS)/floorplan_bad.def CHECK_STAGE=placed $(PNR_CMD) flow/check_floorplan.tcl \
	  > $(CHECKS)/floorplan_bad.log 2>&1
	@grep '^FAIL' $(CHECKS)/floorplan_bad.log
	@test "$$(grep -c '^FAIL' $(CHECKS)/floorplan_bad.log)" -eq 1 && grep -q '^FAIL macros_face_strips' $(CHECKS)/floorplan_bad.log \
	  || { echo "check-floorplan-selftest: the check did not fail on the turned macro alone"; exit 1; }
	@echo "check-floorplan-selftest: the check failed on the turned macro, as it must"
	sed '/^    - clock_trunk_rule/,/^    ;/s/LAYER M6 WIDTH \([0-9]*\) SPACING [0-9]*/LAYER M6 WIDTH \1 SPACING \1/' \
	  $(CTS_DEF) > $(CHECKS)/floorplan_bad_rule.def
	! cmp -s $(CTS_DEF) $(CHECKS)/floorplan_bad_rule.def \
	  || { echo "check-floorplan-selftest: the trunk rule was not found in $(CTS_DEF)"; exit 1; }
	! CHECK_DEF=$(CHECKS)/floorplan_bad_rule.def CHECK_STAGE=placed $(PNR_CMD) flow/check_floorplan.tcl \
	  > $(CHECKS)/floorplan_bad_rule.log 2>&1
	@grep '^FAIL' $(CHECKS)/floorplan_bad_rule.log
	@test "$$(grep -c '^FAIL' $(CHECKS)/floorplan_bad_rule.log)" -eq 1 && grep -q '^FAIL signal_layers' $(CHECKS)/floorplan_bad_rule.log \
	  || { echo "check-floorplan-selftest: the check did not fail on the narrowed rule alone"; exit 1; }
	@echo "check-floorplan-selftest: the check failed on the trunk rule at single spacing on M6, as it must"

# The unchanged layout must pass signal_wires. In a copy, the first M4
# segment of a signal net is moved to M8, and the check must fail on it
# alone.
check-floorplan-wires-selftest: $(call stage_db,eco)
	@mkdir -p $(CHECKS)
	CHECK_DEF=$(FINAL_DEF) CHECK_STAGE=routed CHECK_INVENTORY=$(SPARE_INVENTORY) $(PNR_CMD) flow/check_floorplan.tcl \
	  > $(CHECKS)/floorplan_wires.log 2>&1; \
	  grep '^PASS signal_wires' $(CHECKS)/floorplan_wires.log \
	  || { echo "check-floorplan-wires-selftest: the unchanged layout did not pass signal_wires"; exit 1; }
	awk '/^NETS /{nets=1} /^END NETS/{nets=0} nets && /^    - /{signal = / \+ USE SIGNAL/} \
	  nets && signal && !moved && sub(/^      NEW M4 /, "      NEW M8 ") {moved=1} 1' \
	  $(FINAL_DEF) > $(CHECKS)/floorplan_bad_wire.def
	! cmp -s $(FINAL_DEF) $(CHECKS)/floorplan_bad_wire.def \
	  || { echo "check-floorplan-wires-selftest: no M4 segment of a signal net in $(FINAL_DEF)"; exit 1; }
	! CHECK_DEF=$(CHECKS)/floorplan_bad_wire.def CHECK_STAGE=routed CHECK_INVENTORY=$(SPARE_INVENTORY) \
	  $(PNR_CMD) flow/check_floorplan.tcl > $(CHECKS)/floorplan_bad_wire.log 2>&1
	@grep '^FAIL' $(CHECKS)/floorplan_bad_wire.log
	@test "$$(grep -c '^FAIL' $(CHECKS)/floorplan_bad_wire.log)" -eq 1 && grep -q '^FAIL signal_wires .* M8' $(CHECKS)/floorplan_bad_wire.log \
	  || { echo "check-floorplan-wires-selftest: the check did not fail on the M8 segment alone"; exit 1; }
	@echo "check-floorplan-wires-selftest: the check failed on the signal segment moved to M8, as it must"

# Clock slew at TT at every register, macro and gate clock pin, on the
# flow's extracted parasitics. The selftest swaps the leaf buffer with the
# most register clock pins to BUFx2; the check must fail on it.
CLOCK_SLEW_CMD = CHECK_STAGE=eco CHECK_SPEF=$(FLOW_BUILD)/final/$(DESIGN).spef $(PNR_CMD) flow/check_clock_slew.tcl

check-clock-slew: $(call stage_db,eco)
	@mkdir -p $(CHECKS)
	$(CLOCK_SLEW_CMD) > $(CHECKS)/clock_slew.log 2>&1 || { tail -5 $(CHECKS)/clock_slew.log; exit 1; }
	@grep '^PASS clock_slew' $(CHECKS)/clock_slew.log

check-clock-slew-selftest: $(call stage_db,eco)
	@mkdir -p $(CHECKS)
	! CHECK_BAD=1 $(CLOCK_SLEW_CMD) > $(CHECKS)/clock_slew_bad.log 2>&1
	@grep '^check_clock_slew: bad input\|^FAIL clock_slew' $(CHECKS)/clock_slew_bad.log
	@grep -q '^FAIL clock_slew' $(CHECKS)/clock_slew_bad.log \
	  || { echo "check-clock-slew-selftest: the check did not report a failure on the swapped buffer"; exit 1; }
	@echo "check-clock-slew-selftest: the check failed on the swapped leaf buffer, as it must"

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------
# A Liberty timing model for each corner, each written in a session of its
# own, and the abstract LEF with the TT model. GDS, DEF, netlist and SPEF
# are the final stage's; the constraints are those in constraints/.
VIEW_CORNERS := SS TT FF
VIEWS_DIR    := $(FLOW_BUILD)/views
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(STAMPS)/views.md5 $(call stage_db,eco)
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(PNR_CMD) flow/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -20 $(@D)/views_$*.log; exit 1; }

views: $(VIEW_LIBS)

# Standalone constraints of each mode for the top, with the port delays
# as numbers against the clock ports. Each is read back against the final
# netlist and its figures are compared with those of the mode's own
# constraints, as the flow reads them after the tree.
HANDOFF_MODES   := func shift
HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
HANDOFF_FIGURES := $(foreach mode,$(HANDOFF_MODES),$(CHECKS)/handoff_sdc_$(mode)_flow.txt)

.PHONY: check-handoff-sdc check-handoff-sdc-selftest

$(eval $(call stamp,handoff_sdc,flow/handoff_sdc.tcl $(SDC_FILES) $(FLOW_COMMON),))

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(STAMPS)/handoff_sdc.md5 $(call stage_db,eco)
	@mkdir -p $(@D)
	HANDOFF_MODE=$* $(PNR_CMD) flow/handoff_sdc.tcl > $(@D)/handoff_sdc_$*.log 2>&1 \
	  || { tail -20 $(@D)/handoff_sdc_$*.log; exit 1; }

$(CHECKS)/handoff_sdc_%_flow.txt: flow/check_handoff_sdc.tcl $(SDC_FILES) $(call stage_db,eco)
	@mkdir -p $(@D)
	CHECK_MODE=$* CHECK_FIGURES=$@ $(PNR_CMD) flow/check_handoff_sdc.tcl > $(@D)/handoff_sdc_$*_flow.log 2>&1 \
	  || { tail -20 $(@D)/handoff_sdc_$*_flow.log; exit 1; }

check-handoff-sdc: $(HANDOFF_SDCS) $(HANDOFF_FIGURES)
	@failed=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in slow fast; do \
	    log=$(CHECKS)/handoff_sdc_$${mode}_$$corner.log; \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=$(VIEWS_DIR)/$(DESIGN)_$$mode.sdc \
	      CHECK_FIGURES=$(CHECKS)/handoff_sdc_$${mode}_flow.txt \
	      $(PNR_CMD) flow/check_handoff_sdc.tcl > $$log 2>&1 || failed=1; \
	    grep -h '^PASS\|^FAIL\|^note\|^message\|^unmatched\|^credit\|^plain\|^check_handoff_sdc' $$log \
	      || { tail -20 $$log; failed=1; }; \
	  done; \
	done; \
	exit $$failed

# Three bad copies of the functional file: one pin name misspelt, which
# the check must find unmatched; the first -max input delay on clk_core
# set to 1300 ps, which it must find in the figures and in the port setup
# at SS; and the late FF arrival of clk_core in the table raised by
# 100 ps, which must break hold at the outputs at FF.
HANDOFF_BAD := $(CHECKS)/handoff_sdc_bad

check-handoff-sdc-selftest: $(VIEWS_DIR)/$(DESIGN)_func.sdc $(CHECKS)/handoff_sdc_func_flow.txt
	sed '0,/u_reset_core_sync\.stage1/s//u_reset_core_synk.stage1/' $< > $(HANDOFF_BAD)_name.sdc
	sed '0,/^\(set_input_delay -clock clk_core -max\) [0-9.]*/s//\1 1300.0/' $< > $(HANDOFF_BAD)_delay.sdc
	awk '!done && /^# clk_core / { $$8 = sprintf("%.1f", $$8 + 100); done = 1 } { print }' $< > $(HANDOFF_BAD)_arrival.sdc
	! cmp -s $< $(HANDOFF_BAD)_name.sdc && ! cmp -s $< $(HANDOFF_BAD)_delay.sdc && ! cmp -s $< $(HANDOFF_BAD)_arrival.sdc \
	  || { echo "check-handoff-sdc-selftest: a line to change was not found in $<"; exit 1; }
	for bad in name:slow delay:slow arrival:fast; do \
	  ! CHECK_MODE=func CHECK_CORNER=$${bad#*:} CHECK_SDC=$(HANDOFF_BAD)_$${bad%:*}.sdc \
	    CHECK_FIGURES=$(CHECKS)/handoff_sdc_func_flow.txt \
	    $(PNR_CMD) flow/check_handoff_sdc.tcl > $(HANDOFF_BAD)_$${bad%:*}.log 2>&1 || exit 1; \
	done
	@grep -H '^FAIL\|^unmatched' $(HANDOFF_BAD)_name.log $(HANDOFF_BAD)_delay.log $(HANDOFF_BAD)_arrival.log
	@grep -q '^FAIL unmatched .* 1 unmatched objects$$' $(HANDOFF_BAD)_name.log \
	  || { echo "check-handoff-sdc-selftest: the check did not find the one misspelt name"; exit 1; }
	@grep -q '^PASS warnings' $(HANDOFF_BAD)_delay.log && grep -q '^PASS unmatched' $(HANDOFF_BAD)_delay.log \
	  && grep -q '^FAIL plain_slack' $(HANDOFF_BAD)_delay.log && grep -q '^FAIL port_setup' $(HANDOFF_BAD)_delay.log \
	  || { echo "check-handoff-sdc-selftest: the check did not fail on the changed delay by its figures and port setup"; exit 1; }
	@grep -q '^PASS unmatched' $(HANDOFF_BAD)_arrival.log && grep -q '^FAIL port_hold' $(HANDOFF_BAD)_arrival.log \
	  && test "$$(grep -c '^FAIL' $(HANDOFF_BAD)_arrival.log)" -eq 1 \
	  || { echo "check-handoff-sdc-selftest: the check did not fail on the changed FF arrival by port hold alone"; exit 1; }
	@echo "check-handoff-sdc-selftest: the check failed on all three bad copies, as it must"

# make handoff lists the views of the spare database, the release, and
# make handoff-layout those of the layout before the spare stage.
ifeq ($(ECO),)
handoff: spares-handoff
handoff-layout: final views check-handoff-sdc
	@ls -l $(FINAL_GDS) $(FINAL_DEF) $(FLOW_BUILD)/final/$(DESIGN).v $(FLOW_BUILD)/final/$(DESIGN).spef \
	  $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_LIBS) $(HANDOFF_SDCS) $(SDC_FILES)
else
handoff: final views check-handoff-sdc
	@ls -l $(FINAL_GDS) $(FINAL_DEF) $(FLOW_BUILD)/final/$(DESIGN).v $(FLOW_BUILD)/final/$(DESIGN).spef \
	  $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_LIBS) $(HANDOFF_SDCS) $(SDC_FILES)
endif

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------
# The placement view is drawn 900 px wide for the README. IMAGE_RUN=NN
# also copies the views to runs/images as run_NN_placement.png,
# run_NN_routed.png and run_NN_clock_tree.png.
IMAGE_DIR    := $(FLOW_BUILD)/images
IMAGE_PYTHON ?= $(or $(PYTHON_EXE),python3)
IMAGE_RUN    ?=
IMAGES       := $(IMAGE_DIR)/placement.png $(IMAGE_DIR)/routed.png $(IMAGE_DIR)/clock_tree.png

images: $(IMAGES)
ifneq ($(IMAGE_RUN),)
	cp $(IMAGE_DIR)/placement.png runs/images/run_$(IMAGE_RUN)_placement.png
	cp $(IMAGE_DIR)/routed.png runs/images/run_$(IMAGE_RUN)_routed.png
	cp $(IMAGE_DIR)/clock_tree.png runs/images/run_$(IMAGE_RUN)_clock_tree.png
endif

$(IMAGE_DIR)/placement.png: flow/images.py flow/settings.tcl $(call stage_db,place_detail)
	@mkdir -p $(@D)
	$(PIN_CPUS) $(IMAGE_PYTHON) flow/images.py placement --def $(PLACED_DEF) --lef $(KIT_LEFS) \
	  --settings flow/settings.tcl --width 900 --out $@ > $(@D)/placement.log 2>&1 \
	  || { tail -20 $(@D)/placement.log; exit 1; }

$(IMAGE_DIR)/routed.png: flow/images.py $(call stage_db,eco)
	@mkdir -p $(@D)
	$(PIN_CPUS) $(IMAGE_PYTHON) flow/images.py routed --def $(FINAL_DEF) --lef $(KIT_LEFS) \
	  --width 1800 --out $@ > $(@D)/routed.log 2>&1 \
	  || { tail -20 $(@D)/routed.log; exit 1; }

$(IMAGE_DIR)/clock_tree.png: flow/images.py $(call stage_db,eco)
	@mkdir -p $(@D)
	$(PIN_CPUS) $(IMAGE_PYTHON) flow/images.py clock --def $(FINAL_DEF) --lef $(KIT_LEFS) \
	  --width 1200 --out $@ > $(@D)/clock_tree.log 2>&1 \
	  || { tail -20 $(@D)/clock_tree.log; exit 1; }

# ----------------------------------------------------------------------
# Routed database against the pass rules
# ----------------------------------------------------------------------
# Every failing rule must stand in signoff/pending as route_RULE.
define route_verdict
@test $$(wc -l < $(1)) -eq 6 || { echo "check-route: $(1) is incomplete"; exit 1; }
@failed=0; \
while read rule figure verdict; do \
  if [ "$$verdict" = pass ]; then continue; fi; \
  if grep -q "^route_$$rule[[:space:]]" signoff/pending; then \
    echo "check-route: $$rule $$figure fails, listed in signoff/pending"; \
  else \
    echo "check-route: $$rule $$figure fails and is not listed"; failed=1; \
  fi; \
done < $(1); \
exit $$failed
endef

check-route: $(call stage_db,eco)
	@mkdir -p $(CHECKS)
	CHECK_STAGE=eco CHECK_OUT=$(CHECKS)/route_checks.txt $(PNR_CMD) flow/check_route.tcl \
	  > $(CHECKS)/route_checks.log 2>&1 || { tail -20 $(CHECKS)/route_checks.log; exit 1; }
	$(call route_verdict,$(CHECKS)/route_checks.txt)

# The ECO stage's figures are copied with router markers added; the
# check must fail on them.
check-route-selftest: $(call stage_db,eco)
	@mkdir -p $(CHECKS) $(FLOW_BUILD)/eco_bad
	ln -sf $(call stage_db,eco) $(FLOW_BUILD)/eco_bad/$(DESIGN).odb
	sed 's/^router_drc .*/router_drc        7/' $(FLOW_BUILD)/eco/eco.txt > $(FLOW_BUILD)/eco_bad/eco_bad.txt
	CHECK_STAGE=eco_bad CHECK_OUT=$(CHECKS)/route_checks_bad.txt $(PNR_CMD) flow/check_route.tcl \
	  > $(CHECKS)/route_checks_bad.log 2>&1 || { tail -20 $(CHECKS)/route_checks_bad.log; exit 1; }
	! $(MAKE) --no-print-directory route-verdict-bad
	@echo "check-route-selftest: the check failed on the added router markers, as it must"

route-verdict-bad:
	$(call route_verdict,$(CHECKS)/route_checks_bad.txt)

# ----------------------------------------------------------------------
# Layout reports
# ----------------------------------------------------------------------
# Cells added after synthesis by stage and kind, the clk_core latency by
# part of the tree, and the placed cell area of each logic strip.
CELL_STAGES := floorplan place_global scan_stitch place_detail clock_tree cts route_global eco
CELLS_DIR   := $(FLOW_BUILD)/cells

cell-account: $(call stage_db,eco)
	@mkdir -p $(CELLS_DIR)
	for stage in $(CELL_STAGES); do \
	  CELL_STAGE=$$stage CELL_OUT=$(CELLS_DIR)/$$stage.txt $(PNR_CMD) flow/cell_list.tcl \
	    > $(CELLS_DIR)/$$stage.log 2>&1 || { tail -5 $(CELLS_DIR)/$$stage.log; exit 1; }; \
	done
	tclsh flow/cell_table.tcl $(foreach stage,$(CELL_STAGES),$(CELLS_DIR)/$(stage).txt) | tee $(CELLS_DIR)/cell_table.txt

clock-report: $(call stage_db,eco)
	CLOCK_STAGE=eco CLOCK_SPEF=$(FLOW_BUILD)/final/$(DESIGN).spef $(PNR_CMD) flow/clock_report.tcl \
	  > $(FLOW_BUILD)/eco/clock_report.log 2>&1 || { tail -5 $(FLOW_BUILD)/eco/clock_report.log; exit 1; }
	grep -v '^\[\|^read \|^wrote \|generated-by' $(FLOW_BUILD)/eco/clock_report.log

# Clock group power at TT on the ECO database, with the activity of an
# earlier sign-off run of the same netlist (CLOCK_ACTIVITY)
CLOCK_ACTIVITY ?= $(SIGNOFF_OUT)/$(DESIGN)_spares/activity/activity.tcl
clock-power: $(call stage_db,eco)
	CLOCK_STAGE=eco CLOCK_SPEF=$(FLOW_BUILD)/final/$(DESIGN).spef CLOCK_ACTIVITY=$(abspath $(CLOCK_ACTIVITY)) \
	  $(PNR_CMD) flow/clock_power.tcl > $(FLOW_BUILD)/eco/clock_power.log 2>&1 \
	  || { tail -5 $(FLOW_BUILD)/eco/clock_power.log; exit 1; }
	grep -E '^clock_power:|^Clock|^Total' $(FLOW_BUILD)/eco/clock_power.log

# clk_core paths, levels, power by level at TT and gate copies, from the
# ECO database; reports in build/flow/eco/clock_trace
clock-trace: $(call stage_db,eco)
	CLOCK_STAGE=eco CLOCK_SPEF=$(FLOW_BUILD)/final/$(DESIGN).spef $(PNR_CMD) flow/clock_trace.tcl \
	  > $(FLOW_BUILD)/eco/clock_trace.log 2>&1 || { tail -5 $(FLOW_BUILD)/eco/clock_trace.log; exit 1; }
	grep '^clock_trace:' $(FLOW_BUILD)/eco/clock_trace.log

# Insertion delay of each clock pin at SS, TT and FF, one session a
# corner, with the early and late arrival at the reference register of
# the standalone func file, which its port delays hold.
clock-insertion: $(call stage_db,eco) $(VIEWS_DIR)/$(DESIGN)_func.sdc
	references="$$(awk '/^# clk_(core|ingress) / {print $$2, $$3}' $(VIEWS_DIR)/$(DESIGN)_func.sdc)"; \
	test -n "$$references" || { echo "clock-insertion: no reference registers in the func file"; exit 1; }; \
	for corner in SS TT FF; do \
	  CLOCK_CORNER=$$corner CLOCK_REFERENCES="$$references" $(PNR_CMD) flow/clock_insertion.tcl \
	    > $(FLOW_BUILD)/eco/clock_insertion_$$corner.log 2>&1 \
	    || { tail -5 $(FLOW_BUILD)/eco/clock_insertion_$$corner.log; exit 1; }; \
	done
	@grep -h '^insertion' $(FLOW_BUILD)/eco/clock_insertion_SS.log $(FLOW_BUILD)/eco/clock_insertion_TT.log \
	  $(FLOW_BUILD)/eco/clock_insertion_FF.log

strip-density: $(call stage_db,place_detail) $(call stage_db,route_global)
	for stage in place_detail route_global; do \
	  STRIP_STAGE=$$stage $(PNR_CMD) flow/strip_density.tcl > $(FLOW_BUILD)/$$stage/strip_density.log 2>&1 \
	    || { tail -5 $(FLOW_BUILD)/$$stage/strip_density.log; exit 1; }; \
	  echo "$$stage"; sed -n '/^strip /,/^$$/p' $(FLOW_BUILD)/$$stage/strip_density.log; \
	done

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_OUT    := $(BUILD)/signoff

# Function checks of every landing: the bench, then mutants. The corners
# of the configuration name the trimmed kit, so it is built first.
signoff-function: $(KIT_DONE)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Constraints and taps of the placed design
signoff-early: $(call stage_db,place_detail)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# The whole sign-off from a clean build to GDS, and the project's own
# checks that sign-off does not make
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

SIGNOFF_CHECKS += check-slvt check-floorplan check-route check-clock-slew check-scan check-x check-equiv \
                  check-handoff-sdc

# The release is the layout with spare cell groups in its free sites:
# make signoff builds both and signs off the spare database, and make
# signoff-layout signs off the layout alone.
ifeq ($(ECO),)
signoff-layout: final views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory $(SIGNOFF_CHECKS)

signoff: spares-signoff
else
signoff: final views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory $(SIGNOFF_CHECKS)
endif

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
# CI checks the release. The layout runs to the spare stage on cores 0
# to 7, while the function checks, and the checks and selftests that read
# the layout's database, run beside it. The checks of the spare database
# then run four at a time. Each step runs even when one before it failed,
# and the last line counts them.
CI_SIDE  := check-x check-x-selftest check-slvt-selftest check-floorplan-selftest \
            check-clock-slew-selftest check-route-selftest check-scan-selftest check-equiv-selftest \
            check-handoff-sdc check-handoff-sdc-selftest signoff-early
CI_STEPS := spares-check-route spares-check-spares spares-check-spares-selftest spares-check-floorplan \
            spares-check-floorplan-wires-selftest spares-check-slvt spares-check-clock-slew spares-check-scan \
            spares-check-equiv
CI_LOGS  := $(abspath $(BUILD))/ci

.PHONY: ci-side

ci-front: signoff-function ci-side spares-final
	@echo "ci: function checks and the layout to the spare stage passed" >> $(CI_LOGS)/results

# The side checks wait for the layout's database, which this call builds
# once, and run on the cores that the spare stage leaves.
ci-side: $(call stage_db,eco)
	@mkdir -p $(CI_LOGS)
	@failed=0; for step in $(CI_SIDE); do \
	  if $(MAKE) --no-print-directory CPUS=8-14 $$step > $(CI_LOGS)/$$step.log 2>&1; then \
	    echo "ci: $$step passed" >> $(CI_LOGS)/results; \
	  else \
	    echo "ci: $$step FAILED" >> $(CI_LOGS)/results; failed=1; \
	  fi; \
	done; exit $$failed

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); touch $(CI_LOGS)/results
	@$(MAKE) --no-print-directory -j 4 ci-front > $(CI_LOGS)/ci-front.log 2>&1 \
	  || echo "ci: ci-front FAILED" >> $(CI_LOGS)/results
	@printf '%s\n' $(CI_STEPS) | xargs -P 4 -I STEP sh -c \
	  '$(MAKE) --no-print-directory CPUS=0-14 STEP > $(CI_LOGS)/STEP.log 2>&1 && echo "ci: STEP passed" || echo "ci: STEP FAILED"' \
	  >> $(CI_LOGS)/results
	@cat $(CI_LOGS)/results
	@for log in $$(grep FAILED $(CI_LOGS)/results | awk '{print $$2}'); do \
	  echo "ci: last lines of $$log"; tail -15 $(CI_LOGS)/$$log.log; \
	done
	@passed=$$(grep -c ' passed$$' $(CI_LOGS)/results); failed=$$(grep -c FAILED $(CI_LOGS)/results); \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

# ----------------------------------------------------------------------
# Models and test cases
# ----------------------------------------------------------------------
model:
	bash model/murphi/run.sh check
	bash model/murphi/run.sh fail

cases:
	python3 model/gen_cases.py
	python3 model/check_model.py

clean:
	rm -rf $(FLOW_BUILD) $(KIT_DIR)

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------
# The release is the layout with spare cell groups in its base layers.
# Every spares-TARGET makes TARGET in build/spares, on top of the
# layout's routed database, with the same RTL and synthesis netlist.
SPARES_DIR  := $(BUILD)/spares
SPARES_ARGS  = ECO=1 BUILD=$(SPARES_DIR) ECO_BASE=$(abspath $(BUILD)) KIT_DIR=$(KIT_DIR) \
               SIGNOFF_CONFIG=signoff/$(DESIGN)_spares.toml EQUIV_SYNTH=$(FLOW_BUILD)/synth

# The layout's last stage is brought up to date once, ahead of every
# spares target of the same call.
.PHONY: spares-stage
ifeq ($(ECO),)
spares-stage: $(call stage_db,eco)
	$(MAKE) --no-print-directory $(SPARES_ARGS) eco-stage

spares-%: spares-stage
	$(MAKE) --no-print-directory $(SPARES_ARGS) $*
endif

include tools/checks.mk
include tools/equiv.mk
