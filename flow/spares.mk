# ======================================================================
# spares.mk    spare cell stage on the routed block
# ======================================================================
# Included by the Makefile in place of the layout stages when ECO is
# set. BUILD is then the spare build and ECO_BASE the layout's build,
# whose routed database and final DEF are the start.

SPARE_START     := $(ECO_BASE)/flow/eco/$(DESIGN).odb
SPARE_START_DEF := $(ECO_BASE)/flow/final/$(DESIGN).def
SPARE_PLAN      := flow/spare_plan.json
SPARE_DIR       := $(FLOW_BUILD)/eco
SPARE_TIE_NETS  := ^spare_.*_tie$$
SPARE_INVENTORY := $(SPARE_DIR)/inventory.csv
SPARE_TECH_LEF   = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
SPARE_LEFS       = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                   $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/fakeram7_256x256.lef \
                   $(KIT_DIR)/lef/fakeram7_128x64.lef
SPARE_LIBERTY_TT = $(addprefix $(KIT_DIR)/lib/NLDM/asap7sc7p5t_,AO_LVT_TT_nldm_211120.lib.gz \
                   OA_LVT_TT_nldm_211120.lib.gz SIMPLE_LVT_TT_nldm_211120.lib.gz \
                   INVBUF_LVT_TT_nldm_220122.lib.gz SEQ_LVT_TT_nldm_220123.lib)

$(eval $(call stamp,spares,flow/spares.tcl flow/spare_place.py flow/spare_hold.py \
  $(SPARE_PLAN) $(SDC_FILES) $(FLOW_COMMON),))

# The start is timed first, and no group stands within 0.5 um of the
# wires of the paths within 3 ps of the worst. Groups are placed in the
# sites that the fillers leave. A tie net gets a straight M2 wire where
# one track is free over its group; the others are routed in a copy
# where every other net is held as special wiring, and their routes are
# drawn into the database before it is filled and timed. The database is
# then timed at SS and FF against the start. A group whose tie route
# breaks a rule or has a pin out of the router's reach, or whose tie wire
# runs beside or across a net of a path that lost slack, is placed again
# clear of its old cells and of those wires, in up to ten rounds, and
# every other group keeps its places. The stage fails if any net but a
# tie net differs from the start.
$(call stage_db,eco): $(STAMPS)/spares.md5 $(SPARE_START) $(SPARE_START_DEF)
	@mkdir -p $(SPARE_DIR)
	@rm -f $(SPARE_DIR)/avoid.txt $(SPARE_DIR)/avoid_wires.txt $(SPARE_DIR)/moved.txt $(SPARE_DIR)/places.json
	@touch $(SPARE_DIR)/moved.txt $(SPARE_DIR)/avoid_wires.txt
	SPARE_PHASE=start SPARE_START=$(SPARE_START) $(PNR_CMD) flow/spares.tcl > $(SPARE_DIR)/start.log 2>&1 \
	  || { tail -20 $(SPARE_DIR)/start.log; exit 1; }
	@grep '^spares:' $(SPARE_DIR)/start.log
	$(PIN_CPUS) python3 flow/spare_hold.py boxes $(SPARE_START_DEF) $(SPARE_DIR)/avoid.txt \
	  --lost $(SPARE_DIR)/critical_nets.txt --tech-lef $(SPARE_TECH_LEF)
	@for round in 1 2 3 4 5 6 7 8 9 10; do \
	  echo "spares: round $$round"; \
	  $(PIN_CPUS) python3 flow/spare_place.py --def $(SPARE_START_DEF) --lef $(SPARE_LEFS) \
	    --plan $(SPARE_PLAN) --avoid $(SPARE_DIR)/avoid.txt --avoid-wires $(SPARE_DIR)/avoid_wires.txt \
	    --previous $(SPARE_DIR)/places.json --out $(SPARE_DIR)/places.json \
	    > $(SPARE_DIR)/places.log 2>&1 || { tail -20 $(SPARE_DIR)/places.log; exit 1; }; \
	  grep '^spare_place:' $(SPARE_DIR)/places.log; \
	  SPARE_PHASE=place SPARE_START=$(SPARE_START) SPARE_PLACES=$(SPARE_DIR)/places.txt \
	    $(PNR_CMD) flow/spares.tcl > $(SPARE_DIR)/place.log 2>&1 || { tail -20 $(SPARE_DIR)/place.log; exit 1; }; \
	  $(PIN_CPUS) python3 flow/spare_hold.py hold $(SPARE_DIR)/placed.def $(SPARE_DIR)/held.def \
	    --keep $(SPARE_DIR)/places_routed.txt --tech-lef $(SPARE_TECH_LEF) || exit 1; \
	  SPARE_PHASE=route $(PNR_CMD) flow/spares.tcl > $(SPARE_DIR)/route.log 2>&1 \
	    || { tail -20 $(SPARE_DIR)/route.log; exit 1; }; \
	  grep '^spares:' $(SPARE_DIR)/route.log; \
	  if grep -q '^spares: the router stopped' $(SPARE_DIR)/route.log; then \
	    $(PIN_CPUS) python3 flow/spare_hold.py access $(SPARE_DIR)/route.log $(SPARE_DIR)/moved.txt \
	      --places $(SPARE_DIR)/places.json || exit 1; \
	    [ -s $(SPARE_DIR)/moved.txt ] || exit 1; \
	    cat $(SPARE_DIR)/moved.txt >> $(SPARE_DIR)/avoid.txt; echo 1 > $(SPARE_DIR)/moved.txt; \
	    continue; \
	  fi; \
	  if [ "$$(grep -c '^violation type' $(SPARE_DIR)/tie_route_drc.rpt)" -gt 0 ]; then \
	    $(PIN_CPUS) python3 flow/spare_hold.py markers $(SPARE_DIR)/tie_route_drc.rpt $(SPARE_DIR)/moved.txt \
	      --places $(SPARE_DIR)/places.json --log $(SPARE_DIR)/route.log || exit 1; \
	    cat $(SPARE_DIR)/moved.txt >> $(SPARE_DIR)/avoid.txt; echo 1 > $(SPARE_DIR)/moved.txt; \
	    continue; \
	  fi; \
	  $(PIN_CPUS) python3 flow/spare_hold.py take $(SPARE_DIR)/tie_routed.def $(SPARE_DIR)/tie_routes.tcl \
	    --keep $(SPARE_DIR)/places_routed.txt || exit 1; \
	  SPARE_PHASE=finish SPARE_PLACES=$(SPARE_DIR)/places.txt $(PNR_CMD) flow/spares.tcl > $(SPARE_DIR)/finish.log 2>&1 \
	    || { tail -20 $(SPARE_DIR)/finish.log; exit 1; }; \
	  grep '^spares:' $(SPARE_DIR)/finish.log; \
	  $(PIN_CPUS) python3 flow/spare_hold.py beside $(SPARE_DIR)/timed.def $(SPARE_DIR)/moved.txt \
	    --lost $(SPARE_DIR)/lost_nets.txt --places $(SPARE_DIR)/places.json --tech-lef $(SPARE_TECH_LEF) \
	    --wires $(SPARE_DIR)/lost_wires.txt || exit 1; \
	  [ -s $(SPARE_DIR)/moved.txt ] || break; \
	  cat $(SPARE_DIR)/moved.txt >> $(SPARE_DIR)/avoid.txt; cat $(SPARE_DIR)/lost_wires.txt >> $(SPARE_DIR)/avoid_wires.txt; \
	done; \
	[ "$$(grep -c '^violation type' $(SPARE_DIR)/tie_route_drc.rpt)" -eq 0 ] && [ ! -s $(SPARE_DIR)/moved.txt ] \
	  || { echo "spares: router markers or groups that cost slack left after ten rounds"; exit 1; }
	$(PIN_CPUS) python3 flow/check_spares.py nets $(SPARE_START_DEF) $(FINAL_DEF) --tie '$(SPARE_TIE_NETS)'

# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------
# The plan is committed. spare-plan writes it again from the layout's
# floorplan and routed DEF, and check-spare-plan compares.
.PHONY: spare-plan check-spare-plan

SPARE_PLAN_ARGS = --floorplan $(ECO_BASE)/flow/floorplan/$(DESIGN).def --routed $(SPARE_START_DEF) \
                  --lef $(SPARE_LEFS) --liberty $(SPARE_LIBERTY_TT)

spare-plan: $(SPARE_START_DEF)
	python3 flow/spare_plan.py $(SPARE_PLAN_ARGS) --out $(SPARE_PLAN)

check-spare-plan: $(SPARE_START_DEF)
	@mkdir -p $(CHECKS)
	python3 flow/spare_plan.py $(SPARE_PLAN_ARGS) --out $(CHECKS)/spare_plan.json
	cmp $(SPARE_PLAN) $(CHECKS)/spare_plan.json

# ----------------------------------------------------------------------
# Spare check
# ----------------------------------------------------------------------
# Every planned group whole and tied, every register within reach of a
# group, the control units' groups, the places, no empty site, and no
# net but the tie nets changed from the routed block.
.PHONY: check-spares check-spares-selftest

SPARE_CHECK_LEFS = $(SPARE_TECH_LEF) $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                   $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/fakeram7_256x256.lef \
                   $(KIT_DIR)/lef/fakeram7_128x64.lef
SPARE_BAD_DIR     = $(CHECKS)/spares_bad
SPARE_BAD_GROUP  := spare_west_c0_r00
SPARE_GONE_GROUP := spare_west_c0_r01

check-spares: $(call stage_db,eco)
	python3 flow/check_spares.py groups $(FINAL_DEF) --plan $(SPARE_PLAN) --lef $(SPARE_CHECK_LEFS)
	python3 flow/check_spares.py nets $(SPARE_START_DEF) $(FINAL_DEF) --tie '$(SPARE_TIE_NETS)'

# Three bad copies: one spare flop's SI off its tie net (the floorplan
# check, the scan trace and the spare check must each fail), one group
# removed, and one filler removed, which leaves an empty site.
check-spares-selftest: $(call stage_db,eco)
	@rm -rf $(SPARE_BAD_DIR)
	@mkdir -p $(SPARE_BAD_DIR)
	sed 's/ ( $(SPARE_BAD_GROUP)_flop_0 SI )//' $(FINAL_DEF) > $(SPARE_BAD_DIR)/si_off.def
	! cmp -s $(FINAL_DEF) $(SPARE_BAD_DIR)/si_off.def \
	  || { echo "check-spares-selftest: the SI pin of $(SPARE_BAD_GROUP)_flop_0 was not found"; exit 1; }
	! CHECK_DEF=$(SPARE_BAD_DIR)/si_off.def CHECK_STAGE=placed CHECK_INVENTORY=$(SPARE_INVENTORY) \
	  $(PNR_CMD) flow/check_floorplan.tcl > $(SPARE_BAD_DIR)/floorplan.log 2>&1
	@grep '^FAIL' $(SPARE_BAD_DIR)/floorplan.log
	@grep -q '^FAIL scan_coverage' $(SPARE_BAD_DIR)/floorplan.log \
	  || { echo "check-spares-selftest: the floorplan check did not fail on scan coverage"; exit 1; }
	sed '/^ SDFH.* $(SPARE_BAD_GROUP)_flop_0 (/,/;/s/\.SI($(SPARE_BAD_GROUP)_tie)/.SI()/' \
	  $(FLOW_BUILD)/final/$(DESIGN).v > $(SPARE_BAD_DIR)/si_off.v
	! cmp -s $(FLOW_BUILD)/final/$(DESIGN).v $(SPARE_BAD_DIR)/si_off.v \
	  || { echo "check-spares-selftest: the SI pin of $(SPARE_BAD_GROUP)_flop_0 was not found in the netlist"; exit 1; }
	! python3 -c "$$SCAN_TRACE" $(SPARE_BAD_DIR)/si_off.v $(SPARE_BAD_DIR)/chains.txt $(SPARE_INVENTORY) \
	  > $(SPARE_BAD_DIR)/trace.log 2>&1
	@grep 'spare flops tied' $(SPARE_BAD_DIR)/trace.log
	! python3 flow/check_spares.py groups $(SPARE_BAD_DIR)/si_off.def --plan $(SPARE_PLAN) --lef $(SPARE_CHECK_LEFS) \
	  > $(SPARE_BAD_DIR)/si_off.log 2>&1
	@grep -q '^FAIL groups_tied' $(SPARE_BAD_DIR)/si_off.log \
	  || { echo "check-spares-selftest: the spare check did not fail on the loose SI pin"; exit 1; }
	grep -v '^    - $(SPARE_GONE_GROUP)_' $(FINAL_DEF) > $(SPARE_BAD_DIR)/gone.def
	! python3 flow/check_spares.py groups $(SPARE_BAD_DIR)/gone.def --plan $(SPARE_PLAN) --lef $(SPARE_CHECK_LEFS) \
	  > $(SPARE_BAD_DIR)/gone.log 2>&1
	@grep -q '^FAIL groups_present' $(SPARE_BAD_DIR)/gone.log \
	  || { echo "check-spares-selftest: the spare check did not fail on the removed group"; exit 1; }
	awk '!done && /^    - FILLER[^ ]* FILLERxp5_/ { done = 1; next } { print }' $(FINAL_DEF) > $(SPARE_BAD_DIR)/empty.def
	! python3 flow/check_spares.py groups $(SPARE_BAD_DIR)/empty.def --plan $(SPARE_PLAN) --lef $(SPARE_CHECK_LEFS) \
	  > $(SPARE_BAD_DIR)/empty.log 2>&1
	@grep '^FAIL' $(SPARE_BAD_DIR)/si_off.log $(SPARE_BAD_DIR)/gone.log $(SPARE_BAD_DIR)/empty.log
	@grep -q '^FAIL empty_sites  *1 empty sites' $(SPARE_BAD_DIR)/empty.log \
	  || { echo "check-spares-selftest: the spare check did not count the one empty site"; exit 1; }
	@echo "check-spares-selftest: the checks failed on the loose SI pin, the removed group and the empty site, as they must"

SIGNOFF_CHECKS += check-spares check-spare-plan

# ----------------------------------------------------------------------
# Pictures of the spare groups
# ----------------------------------------------------------------------
# The whole die with every spare cell in red and the spare flops in
# green, and a zoom on the groups.
.PHONY: spare-images

spare-images: $(call stage_db,eco)
	@mkdir -p $(IMAGE_DIR)
	awk -F, 'NR > 1 { n = split($$7, cells, " "); for (i = 1; i <= n; i++) print cells[i] }' \
	  $(SPARE_INVENTORY) > $(IMAGE_DIR)/spare_cells.txt
	grep '_flop_' $(IMAGE_DIR)/spare_cells.txt > $(IMAGE_DIR)/spare_flops.txt
	for zoom in whole zoom; do \
	  $(PIN_CPUS) $(IMAGE_PYTHON) flow/images.py eco --def $(FINAL_DEF) --lef $(KIT_LEFS) \
	    --added $(IMAGE_DIR)/spare_cells.txt --flops $(IMAGE_DIR)/spare_flops.txt \
	    $$( [ $$zoom = zoom ] && echo --zoom ) --width 1400 --out $(IMAGE_DIR)/spares_$$zoom.png \
	    > $(IMAGE_DIR)/spares_$$zoom.log 2>&1 || { tail -5 $(IMAGE_DIR)/spares_$$zoom.log; exit 1; }; \
	done
