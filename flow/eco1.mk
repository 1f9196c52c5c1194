# ======================================================================
# eco1.mk    ECO 1 stage on the released routed block
# ======================================================================
# Included by the Makefile in place of the layout stages when ECO is set.
# BUILD is then the ECO's folder and ECO_BASE the release build, whose
# ECO stage database and netlist are the start.

ECO_START         := $(ECO_BASE)/flow/eco/$(DESIGN).odb
ECO_START_NETLIST := $(ECO_BASE)/flow/final/$(DESIGN).v
ECO_STAGE_DIR     := $(FLOW_BUILD)/eco
ECO_LIBERTY       := $(foreach vt,R L,$(addprefix $(KIT_DIR)/lib/NLDM/asap7sc7p5t_, \
                       AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                       OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz))

# The patch changes the status unit and the tag splitter. Their outputs
# to other modules are registers, apart from fifo_ready, whose logic the
# patch leaves alone, so only their registers can change next state: the
# prover settles those, and simulation looks at every register.
ECO_SCOPE := u_status. u_splitter.

# The changed cones are found and proven first, then copied into the
# start database, placed, repaired and routed in one session.
$(call stage_db,eco): $(STAMPS)/eco1.md5 $(SYNTH_NETLIST) $(ECO_START) $(ECO_START_NETLIST)
	@mkdir -p $(ECO_STAGE_DIR)/proof
	$(PIN_CPUS) python3 flow/eco_cones.py $(ECO_START_NETLIST) $(SYNTH_NETLIST) \
	  --liberty $(ECO_LIBERTY) --patch $(ECO_STAGE_DIR)/patch.txt --out $(ECO_STAGE_DIR)/cones.json \
	  --work $(ECO_STAGE_DIR)/proof --scope $(ECO_SCOPE) > $(ECO_STAGE_DIR)/cones.log 2>&1 \
	  || { tail -20 $(ECO_STAGE_DIR)/cones.log; exit 1; }
	@grep '^eco_cones:' $(ECO_STAGE_DIR)/cones.log
	ECO_START=$(ECO_START) ECO_PATCH=$(ECO_STAGE_DIR)/patch.txt $(PNR_CMD) flow/eco1.tcl \
	  > $(ECO_STAGE_DIR)/eco.log 2>&1 || { tail -20 $(ECO_STAGE_DIR)/eco.log; exit 1; }
	@grep '^eco1:' $(ECO_STAGE_DIR)/eco.log

# ----------------------------------------------------------------------
# Frozen-layout exceptions
# ----------------------------------------------------------------------
# The sign-off configuration carries the ECO's lists of removed gates and
# new flops; check-frozen-list compares them, and
# frozen-list writes them. The selftest drops one name from a copy.
.PHONY: check-frozen-list check-frozen-list-selftest frozen-list

check-frozen-list: $(call stage_db,eco)
	python3 flow/eco1_frozen.py $(SIGNOFF_CONFIG) $(ECO_STAGE_DIR)

frozen-list: $(call stage_db,eco)
	python3 flow/eco1_frozen.py --write $(SIGNOFF_CONFIG) $(ECO_STAGE_DIR)

check-frozen-list-selftest: $(call stage_db,eco)
	@mkdir -p $(CHECKS)
	awk '!done && /^    "/ { done = 1; next } { print }' $(SIGNOFF_CONFIG) > $(CHECKS)/frozen_bad.toml
	! cmp -s $(SIGNOFF_CONFIG) $(CHECKS)/frozen_bad.toml \
	  || { echo "check-frozen-list-selftest: no name to drop in $(SIGNOFF_CONFIG)"; exit 1; }
	! python3 flow/eco1_frozen.py $(CHECKS)/frozen_bad.toml $(ECO_STAGE_DIR)
	@echo "check-frozen-list-selftest: the check failed on the list with one name dropped, as it must"

SIGNOFF_CHECKS += check-frozen-list

# ----------------------------------------------------------------------
# Pictures of the ECO
# ----------------------------------------------------------------------
# The whole die and a zoom on the new cells, which are drawn in red and
# the new flops in green.
.PHONY: eco-images

eco-images: $(call stage_db,eco)
	@mkdir -p $(IMAGE_DIR)
	for zoom in whole zoom; do \
	  $(PIN_CPUS) $(IMAGE_PYTHON) flow/images.py eco --def $(FINAL_DEF) --lef $(KIT_LEFS) \
	    --added $(ECO_STAGE_DIR)/added_cells.txt --flops $(ECO_STAGE_DIR)/added_flops.txt \
	    $$( [ $$zoom = zoom ] && echo --zoom ) --width 1400 --out $(IMAGE_DIR)/eco_$$zoom.png \
	    > $(IMAGE_DIR)/eco_$$zoom.log 2>&1 || { tail -5 $(IMAGE_DIR)/eco_$$zoom.log; exit 1; }; \
	done
