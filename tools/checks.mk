# ======================================================================
# checks.mk    reset X check and scan shift check
# ======================================================================
# Included at the end of the Makefile, which sets BUILD, FLOW_BUILD,
# DESIGN, PLATFORM, RTL_FILES and stage_db.

CHECK_DIR      := $(abspath $(BUILD)/checks)
CHECK_THREADS  ?= 2
CHECK_MODELS   := $(sort $(wildcard tb/models/*.v))
POPPY_SIM       = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

.PHONY: check-x check-x-selftest check-x-stopped-selftest check-scan check-scan-selftest

# ----------------------------------------------------------------------
# Reset X check
# ----------------------------------------------------------------------
# The FIFO pointers and the FIFO's reset sequencer are never reset and
# stay unknown in a four-state run. ingress_fifo alone therefore starts
# from random two-state values, one draw a seed, and every other flop
# starts unknown. The testbench confirms both at time zero.
#
# The second series holds clk_ingress stopped at power-on, with the
# ingress side's acknowledge low, while rst_ingress_n stays low and
# rst_core_n is released and then requested again for 10 cycles:
# egress_valid must be low from the third core cycle and the core must
# enter and leave its reset on both requests before clk_ingress starts.
# Its start state differs by seed, so it runs more seeds.
XCHECK_SEEDS         ?= 1 2 3 4
XCHECK_STOPPED_SEEDS ?= 1 2 3 4 5 6 7 8
XCHECK_DIR           := $(CHECK_DIR)/xcheck
XCHECK_BAD_DIR       := $(CHECK_DIR)/xcheck_bad
XCHECK_STOPPED_DIR   := $(CHECK_DIR)/xcheck_stopped
XCHECK_STOPPED_BAD   := $(CHECK_DIR)/xcheck_stopped_bad

# $(1) output folder, $(2) RTL files, $(3) seeds, $(4) plusargs
define xcheck_run
mkdir -p $(1); \
echo "xcheck: ingress_fifo starts from random two-state values, every other flop unknown, checks from cycle 0 after the release $(4)"; \
failed=0; \
for seed in $(3); do \
  start=$$(date +%s.%N); \
  $(POPPY_SIM) --top xcheck_tb tb/xcheck_tb.v $(2) $(CHECK_MODELS) \
    --two-state=random:$$seed --two-state-module ingress_fifo \
    --seed $$seed +seed=$$seed $(4) > $(1)/seed$$seed.log 2>&1; \
  status=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  if [ $$status -eq 0 ] && grep -q '^xcheck: PASS' $(1)/seed$$seed.log; then \
    result=PASS; \
  else \
    result=FAIL; failed=1; \
    grep -h ' unknown in \| not low \|never entered\|^ERROR' $(1)/seed$$seed.log; \
  fi; \
  printf 'xcheck: seed %-3s %6.2f s  %s  (%s)\n' $$seed $$seconds $$result $(1)/seed$$seed.log; \
done; \
[ $$failed -eq 0 ]
endef

check-x:
	@$(call xcheck_run,$(XCHECK_DIR),$(RTL_FILES),$(XCHECK_SEEDS),)
	@$(call xcheck_run,$(XCHECK_STOPPED_DIR),$(RTL_FILES),$(XCHECK_STOPPED_SEEDS),+ingress_stopped)

# status_valid loses its reset in a copy of the RTL, so egress_valid must
# be seen unknown. A missing rst_core_n pulse is not used as the bad
# input, because the random FIFO start resets the core anyway on most
# seeds.
XCHECK_BAD_RTL := $(addprefix $(XCHECK_BAD_DIR)/rtl/,$(notdir $(RTL_FILES)))

check-x-selftest:
	@rm -rf $(XCHECK_BAD_DIR)
	@mkdir -p $(XCHECK_BAD_DIR)/rtl
	@cp $(RTL_FILES) $(XCHECK_BAD_DIR)/rtl/
	@sed -i '0,/status_valid  <= 1.b0;/s//status_valid  <= status_valid;/' \
	  $(XCHECK_BAD_DIR)/rtl/status_unit.v
	@! cmp -s rtl/status_unit.v $(XCHECK_BAD_DIR)/rtl/status_unit.v \
	  || { echo "check-x-selftest: the reset of status_valid was not found in rtl/status_unit.v"; exit 1; }
	@if ( $(call xcheck_run,$(XCHECK_BAD_DIR),$(XCHECK_BAD_RTL),$(XCHECK_SEEDS),) ); then \
	  echo "check-x-selftest: FAIL, the check passed on the RTL without the status_valid reset"; exit 1; \
	fi
	@grep -q '^xcheck: egress_valid unknown' $(XCHECK_BAD_DIR)/seed*.log \
	  || { echo "check-x-selftest: FAIL, the check failed but did not report egress_valid"; exit 1; }
	@echo "check-x-selftest: the check failed on the RTL without the status_valid reset, as it must"
	@$(MAKE) --no-print-directory check-x-stopped-selftest

# The core's reset entry loses the rst_ingress_n-low acknowledgement in a
# copy of the RTL. With clk_ingress stopped and the ingress side's
# acknowledge low, the second core reset request of the series can then
# never be acknowledged, whatever the random start, so every seed must
# fail on it and say so.
XCHECK_STOPPED_BAD_RTL := $(addprefix $(XCHECK_STOPPED_BAD)/rtl/,$(notdir $(RTL_FILES)))

check-x-stopped-selftest:
	@rm -rf $(XCHECK_STOPPED_BAD)
	@mkdir -p $(XCHECK_STOPPED_BAD)/rtl
	@cp $(RTL_FILES) $(XCHECK_STOPPED_BAD)/rtl/
	@sed -i 's/ || low_long);/);/' $(XCHECK_STOPPED_BAD)/rtl/ingress_fifo.v
	@! cmp -s rtl/ingress_fifo.v $(XCHECK_STOPPED_BAD)/rtl/ingress_fifo.v \
	  || { echo "check-x-selftest: the low_long reset entry was not found in rtl/ingress_fifo.v"; exit 1; }
	@if ( $(call xcheck_run,$(XCHECK_STOPPED_BAD),$(XCHECK_STOPPED_BAD_RTL),$(XCHECK_STOPPED_SEEDS),+ingress_stopped) ); then \
	  echo "check-x-selftest: FAIL, the stopped-clock series passed on the RTL without the low_long entry"; exit 1; \
	fi
	@passed=$$(grep -L '^xcheck: the core never entered or never left reset on the second request' $(XCHECK_STOPPED_BAD)/seed*.log); \
	  [ -z "$$passed" ] || { echo "check-x-selftest: FAIL, the stopped-clock series did not fail on the second core reset in $$passed"; exit 1; }
	@echo "check-x-selftest: the stopped-clock series failed on the RTL without the low_long entry, as it must"

# ----------------------------------------------------------------------
# Scan shift check
# ----------------------------------------------------------------------
# Chains are traced from each scan_in port through scan flops, buffers
# and inverters to a scan_out port. The table gives each chain's flop
# count and inversion parity, and the trace fails when a chain forks,
# ends open or at another port, or when a scan flop lies on no chain.
define SCAN_TRACE
import re, sys

netlist, table_path = sys.argv[1], sys.argv[2]
text = re.sub(r'//[^\n]*|/\*.*?\*/', '', open(netlist).read(), flags=re.S)
pin = re.compile(r'\.(\w+)\s*\(\s*((?:\\\S+|[^()\s])*)\s*\)')

def plain(net):
    return net.strip().lstrip('\\').strip()

ports = re.search(r'input\s*\[(\d+):0\]\s*scan_in\s*;', text)
if not ports:
    sys.exit('scan trace: no scan_in bus in ' + netlist)
chains = int(ports.group(1)) + 1

loads = {}
flop_count = 0
flop_pins = {}
drivers = {}
for statement in text.split(';'):
    head = re.match(r'\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)', statement, re.S)
    if not head:
        continue
    cell = head.group(1)
    pins = dict((name, plain(net)) for name, net in pin.findall(head.group(3)))
    if cell.startswith('TIELO'):
        drivers[pins.get('L', '')] = plain(head.group(2))
    if cell.startswith('SDF'):
        flop_count += 1
        flop_pins[plain(head.group(2))] = pins
        loads.setdefault(pins.get('SI', ''), []).append(('flop', pins.get('QN', '')))
    elif re.match(r'(BUF|HB|INV|CKINV)', cell):
        kind = 'inv' if 'INV' in cell else 'buf'
        loads.setdefault(pins.get('A', ''), []).append((kind, pins.get('Y', '')))

def next_hops(net, inversions, seen):
    found = []
    if re.match(r'scan_out\[\d+\]', net):
        found.append(('port', net, inversions))
    for kind, output in loads.get(net, []):
        if kind == 'flop':
            found.append(('flop', output, inversions))
        elif output and output not in seen:
            seen.add(output)
            found += next_hops(output, inversions + (kind == 'inv'), seen)
    return found

status = 0
on_chains = set()
with open(table_path, 'w') as table:
    for chain in range(chains):
        net, flops, inversions = 'scan_in[%d]' % chain, 0, 0
        while True:
            hops = next_hops(net, 0, {net})
            if len(hops) != 1:
                end = 'a fork' if hops else 'an open net'
                break
            kind, net, count = hops[0]
            inversions += count
            if kind == 'port':
                end = net
                break
            if net in on_chains:
                end = 'a flop already on a chain'
                break
            on_chains.add(net)
            flops += 1
            inversions += 1
        good = end == 'scan_out[%d]' % chain
        status |= not good
        table.write('%d %d %d\n' % (chain, flops, inversions % 2))
        print('scan trace: chain %2d  flops %5d  %-9s  ends at %s%s' % (chain, flops,
              'inverting' if inversions % 2 else 'true', end, '' if good else '  FAULT'))

# Spare flops stand off the chains only with CLK, D, SE and SI on their
# own group's tie net, driven by the group's tie cell
groups = {}
inventory_flops = 0
if len(sys.argv) > 3 and sys.argv[3]:
    lines = open(sys.argv[3]).read().splitlines()
    for line in lines[1:]:
        fields = line.split(',')
        for name in fields[6].split():
            groups[name] = (fields[4], fields[5])
            if name in flop_pins:
                inventory_flops += 1
tied = 0
for name, pins in flop_pins.items():
    if pins.get('QN', '') in on_chains or name not in groups:
        continue
    tie_cell, tie_net = groups[name]
    if all(pins.get(p, '') == tie_net for p in ('CLK', 'D', 'SE', 'SI')) and drivers.get(tie_net) == tie_cell:
        tied += 1
print('scan trace: %d of %d scan flops on the %d chains, %d spare flops tied off them, %d in the inventory' % (
    len(on_chains), flop_count, chains, tied, inventory_flops))
if len(on_chains) + tied != flop_count or tied != inventory_flops:
    status = 1
sys.exit(status)
endef
export SCAN_TRACE

SCAN_NETLIST   ?= $(FLOW_BUILD)/final/$(DESIGN).v
SCAN_DIR       := $(CHECK_DIR)/scan
SCAN_BAD_DIR   := $(CHECK_DIR)/scan_bad
STDCELL_MODELS := $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v))

# The kit's models are RVT only. The LVT cells share their function, so
# their models are the RVT ones renamed, made once in the build folder.
# The clock gate is the kit's too, so only the macros come from tb/models.
SCAN_LVT_MODELS := $(CHECK_DIR)/models/asap7_lvt_cells.v

$(SCAN_LVT_MODELS): $(STDCELL_MODELS)
	@test -n "$(STDCELL_MODELS)" || { echo "scan: no cell models in $(PLATFORM)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' \
	    -e 's/^\(module [A-Za-z0-9_]*_ASAP7_75t_\)R\b/\1L/' $^ > $@

SCAN_CELLS = $(STDCELL_MODELS) $(PLATFORM)/verilog/stdcell/empty.v $(SCAN_LVT_MODELS) \
             $(filter tb/models/fakeram%,$(CHECK_MODELS))

# $(1) output folder, $(2) netlist. The netlist is copied first, so
# that a layout run in progress cannot change it under the check.
define scan_run
mkdir -p $(1); \
test -s $(2) || { echo "scan: no netlist at $(2)"; exit 1; }; \
cp $(2) $(1)/netlist.v; \
echo "scan: $(2), written $$(date -r $(2) '+%F %T'), md5 $$(md5sum < $(1)/netlist.v | cut -c1-12)"; \
start=$$(date +%s.%N); \
python3 -c "$$SCAN_TRACE" $(1)/netlist.v $(1)/chains.txt $(SPARE_INVENTORY) > $(1)/trace.log 2>&1; \
trace_status=$$?; \
cat $(1)/trace.log; \
$(POPPY_SIM) -nospecify --top scan_shift_tb tb/scan_shift_tb.v $(1)/netlist.v $(SCAN_CELLS) \
  +chains=$(1)/chains.txt > $(1)/sim.log 2>&1; \
sim_status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
grep -h '^scan shift:\|^ERROR' $(1)/sim.log; \
grep -q '^scan shift: PASS' $(1)/sim.log || sim_status=1; \
printf 'scan: trace %s, shift %s, %.1f s  (%s)\n' \
  $$([ $$trace_status -eq 0 ] && echo PASS || echo FAIL) \
  $$([ $$sim_status -eq 0 ] && echo PASS || echo FAIL) $$seconds $(1)/sim.log; \
[ $$trace_status -eq 0 ] && [ $$sim_status -eq 0 ]
endef

check-scan: $(call stage_db,eco) $(SCAN_LVT_MODELS)
	@$(call scan_run,$(SCAN_DIR),$(SCAN_NETLIST))

# The SI pins of the first ingress FIFO flop (chain 15, clk_ingress) and
# the first aligner flop (a clk_core chain) trade nets in a copy of the
# netlist. Both the trace and the shift must then fail.
check-scan-selftest: $(call stage_db,eco) $(SCAN_LVT_MODELS)
	@rm -rf $(SCAN_BAD_DIR)
	@mkdir -p $(SCAN_BAD_DIR)
	@test -s $(SCAN_NETLIST) || { echo "scan: no netlist at $(SCAN_NETLIST)"; exit 1; }
	@cp $(SCAN_NETLIST) $(SCAN_BAD_DIR)/original.v
	@awk 'FNR == 1 { pass++ } \
	  /^ SDF/ { inst = $$2 } \
	  pass == 1 && /\.SI\(/ { \
	    if (!first && index(inst, "\\u_ingress_fifo.storage") == 1) { first = FNR; match($$0, /\.SI\([^)]*\)/); first_si = substr($$0, RSTART, RLENGTH) } \
	    if (!second && index(inst, "\\u_aligner.") == 1) { second = FNR; match($$0, /\.SI\([^)]*\)/); second_si = substr($$0, RSTART, RLENGTH) } \
	  } \
	  pass == 1 { next } \
	  FNR == first { sub(/\.SI\([^)]*\)/, second_si) } \
	  FNR == second { sub(/\.SI\([^)]*\)/, first_si) } \
	  { print }' $(SCAN_BAD_DIR)/original.v $(SCAN_BAD_DIR)/original.v > $(SCAN_BAD_DIR)/swapped.v
	@test "$$(diff $(SCAN_BAD_DIR)/original.v $(SCAN_BAD_DIR)/swapped.v | grep -c '^>')" -eq 2 \
	  || { echo "check-scan-selftest: the two SI pins were not found in $(SCAN_NETLIST)"; exit 1; }
	@diff $(SCAN_BAD_DIR)/original.v $(SCAN_BAD_DIR)/swapped.v || true
	@if ( $(call scan_run,$(SCAN_BAD_DIR),$(SCAN_BAD_DIR)/swapped.v) ); then \
	  echo "check-scan-selftest: FAIL, the check passed on the swapped netlist"; exit 1; \
	fi
	@grep -q 'scan shift: FAIL' $(SCAN_BAD_DIR)/sim.log \
	  || { echo "check-scan-selftest: FAIL, the shift did not fail on the swapped netlist"; exit 1; }
	@echo "check-scan-selftest: the check failed on the swapped netlist, as it must"
