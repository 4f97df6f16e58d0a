SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.ONESHELL:

LEVELS := ofi_slice ofi_stitch ofi_top
PARTITIONS := ofi_slice ofi_stitch

# at most 6 threads in all: one run at 6, or two at 3 (make -j2)
THREADS ?= 3

include tools/tools.mk

KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
SIGNOFF_SDC_DIR := /opt/signoff

comma := ,

# sources: the design description's list, else the level's folders
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1) 2>/dev/null)
ofi_slice_RTL := $(or $(call json_list,designs/ofi_slice.json,["files"]),$(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv)))
ofi_stitch_RTL := $(or $(call json_list,designs/ofi_stitch.json,["files"]),$(sort $(wildcard rtl/common/*.sv rtl/stitch/*.sv)))
ofi_top_RTL := $(or $(call json_list,designs/ofi_top.json,["files"]),$(sort $(wildcard rtl/*/*.sv)))
ofi_slice_PARAMETERS := FIT_LANES=1
ofi_top_BLACKBOXES := ofi_slice ofi_stitch

# the top is laid out with the placed partitions' views
ofi_top_FLOORPLAN_DEPENDS = $(ofi_slice_VIEWS) $(ofi_stitch_VIEWS)
ofi_top_FLOORPLAN_INPUTS = $(ofi_slice_VIEWS_HASH) $(ofi_stitch_VIEWS_HASH)
ofi_top_IMAGE_LEFS = build/ofi_slice/views/ofi_slice.lef build/ofi_stitch/views/ofi_stitch.lef
ofi_top_IMAGE_RESOLUTION = 0.25
ofi_top_FINAL_DEPENDS = $(ofi_slice_FINAL) $(ofi_stitch_FINAL)
ofi_top_FINAL_INPUTS = $(ofi_slice_FINAL_HASH) $(ofi_stitch_FINAL_HASH)

# constraints, or a scratch file until they exist
level_sdc = $(firstword $(wildcard constraints/$(1).func.sdc) build/$(1)/scratch.sdc)

# slow corner in three flavours, memories last
SS_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(wildcard $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz) \
  $(wildcard $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz) \
  $(wildcard $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(wildcard $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MEMORIES := fakeram_256x128 fakeram7_256x32 fakeram7_256x34 fakeram7_128x64
MEMORY_LIBS := $(foreach memory,$(MEMORIES),$(KIT_LIB)/$(memory).lib)
LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,$(MEMORIES),$(KIT)/lef/$(memory).lef)

# flops only with a scan twin (DFFHQN to SDFH), no latches; the platform's own bars stay
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

# a stage is redone when the content of its inputs changes: each stamp's name
# carries a hash of the files and words that the stage reads, and of the
# stamp of the stage before
content_hash = $(firstword $(shell { cat $(sort $(1)) /dev/null; printf '%s\n' '$(2)'; } | sha256sum))

FLOORPLAN_FILES := $(addprefix flow/common/,config.mk scan_free.sdc set_rc.tcl pins.tcl scan_swap.tcl tapcell.tcl pdn.tcl)
SCAN_FILES := $(addprefix flow/common/,global_place_after.tcl place_checks.tcl setup_findings.tcl memory_gates.tcl scan_stitch.tcl)
PLACE_FILES := $(addprefix flow/common/,place_report.tcl image.tcl spares.tcl)
CTS_FILES := $(addprefix flow/common/,cts.mk cts_before.tcl cts_after.tcl memory_gates.tcl summary.tcl)
GROUTE_FILES := $(addprefix flow/common/,route.mk groute_after.tcl summary.tcl)
ROUTE_FILES := flow/common/route.mk
RECOVER_FILES := $(addprefix flow/common/,recover.mk recover.tcl recovery.tcl reroute.tcl summary.tcl hold_eco.tcl)
# The top's hold ECO also takes the ends that flat timing reads under its own
# target at the fast corner, with the partitions' routed netlists linked in:
# the release's 5 ps, and 2 ps for the wires that the new cells bring.
HOLD_ECO_FLAT_TARGET := 7
FLAT_INSTANCES := u_slice0:ofi_slice u_slice1:ofi_slice u_slice2:ofi_slice u_slice3:ofi_slice u_stitch:ofi_stitch
hold_eco_flat = TIMING_LIBS="$(CHECK_LIBS_FF)" TIMING_TOP=ofi_top \
  TIMING_NETLISTS="$(foreach level,$(PARTITIONS),build/$(level)/final.v) $(call results,ofi_top)/hold_eco_top.v" \
  TIMING_SPEFS="- $(call results,ofi_top)/hold_eco_ends.spef $(foreach pair,$(FLAT_INSTANCES),$(firstword $(subst :, ,$(pair))) build/$(lastword $(subst :, ,$(pair)))/final.spef)" \
  TIMING_SDC=constraints/ofi_top.func.sdc TIMING_MEMORY_SDCS="$(foreach level,$(PARTITIONS),constraints/$(level).func.sdc)" \
  TIMING_INSTANCES="$(foreach pair,$(FLAT_INSTANCES),$(firstword $(subst :, ,$(pair))))" \
  TIMING_HOLD_ENDS=$(call results,ofi_top)/hold_eco_flat_ends.txt TIMING_HOLD_BELOW=$(HOLD_ECO_FLAT_TARGET) \
  TIMING_REPORT=build/ofi_top/hold_eco_flat.rpt $(CHECK_TIMER) scripts/timing_report.tcl
# Ahead of the hold ECO the top mends the partition links that flat timing
# at SS reads short of their frozen -max outside budget or within 5 ps of it,
# since the layout leaves the cfg_ and cl_ links free (the plan's Hold at the
# fast corner). The links short of their -min outside budget at SS or FF, or
# within 5 ps of it, give the hold ECO their ends on the top's side.
BUDGET_ECO_TARGET := 5
budget_short = python3 scripts/budget_report.py --timer "$(CHECK_TIMER)" --jobs 1 --corners SS,FF \
  $(foreach level,$(PARTITIONS),--netlist $(level)=build/$(level)/final.v $(foreach corner,SS FF,--spef $(level):$(corner)=build/$(level)/final.spef)) \
  --netlist ofi_top=$(call results,ofi_top)/hold_eco_top.v $(foreach corner,SS FF,--spef ofi_top:$(corner)=$(call results,ofi_top)/hold_eco_ends.spef) \
  --sdc func=constraints/ofi_top.func.sdc $(foreach level,$(PARTITIONS),--memory-sdc constraints/$(level).func.sdc \
  --partition-sdc $(level):func=constraints/$(level).func.sdc) --out build/ofi_top/budget_eco \
  --short $(call results,ofi_top)/budget_short.txt --short-min $(call results,ofi_top)/budget_short_min.txt \
  --short-below $(BUDGET_ECO_TARGET)
HOLD_ECO_STEPS := fast:ends slow:room both:fix fast:ends slow:room
ofi_top_HOLD_ECO_STEPS := fast:ends short both:budget fast:ends flat slow:room both:fix fast:ends flat slow:room
FINAL_FILES := $(addprefix flow/common/,final.mk final_after.tcl summary.tcl scan_report.tcl partition_contacts.tcl gds_pins.py image.tcl)
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $($(1)_ORFS_SETTINGS)
results = build/$(1)/pnr/results/asap7/$(1)/base
logs = build/$(1)/pnr/logs/asap7/$(1)/base
reports = build/$(1)/pnr/reports/asap7/$(1)/base
record = printf '%s %-10s %-9s %s\n' "$$(date -u +%FT%TZ)" $(1) $(2) "$(3)" >> build/flow_runs.txt
# a picture of a level from its DEF: $(1) level, $(2) DEF, $(3) picture, $(4) 1 to draw the wires
draw = QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(2) IMAGE_LEFS="$(LEFS) $($(1)_IMAGE_LEFS)" IMAGE_ROUTED=$(4) \
  IMAGE_FILE=$(3) IMAGE_RESOLUTION=$(or $($(1)_IMAGE_RESOLUTION),0.1) openroad -no_init -exit flow/common/image.tcl > build/$(1)/image.log 2>&1

STAGES := synth floorplan scan place cts groute route recover final
.PHONY: all model sim ci signoff $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(stage)-$(level))) \
  $(foreach level,$(PARTITIONS),views-$(level))
all: $(foreach level,$(LEVELS),final-$(level))

define level_rules
$(1)_SDC := $$(call level_sdc,$(1))
$(1)_SYNTH_HASH := $$(call content_hash,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl tools/tools.mk,$$($(1)_PARAMETERS) $$($(1)_BLACKBOXES) $(SS_LIBS) $(MEMORY_LIBS) $(DONT_USE))
$(1)_SYNTH := build/$(1)/stamps/synth-$$($(1)_SYNTH_HASH)
$(1)_FLOORPLAN_HASH := $$(call content_hash,$(FLOORPLAN_FILES) flow/$(1)/config.mk flow/$(1)/floorplan.mk $$(wildcard flow/$(1)/*.tcl flow/$(1)/*.sdc) $$($(1)_SDC),$$($(1)_SYNTH_HASH) $(LAYOUT_DONT_USE) $(THREADS) $$($(1)_FLOORPLAN_INPUTS))
$(1)_FLOORPLAN := build/$(1)/stamps/floorplan-$$($(1)_FLOORPLAN_HASH)
$(1)_SCAN_HASH := $$(call content_hash,$(SCAN_FILES),$$($(1)_FLOORPLAN_HASH))
$(1)_SCAN := build/$(1)/stamps/scan-$$($(1)_SCAN_HASH)
$(1)_PLACE_HASH := $$(call content_hash,$(PLACE_FILES) flow/$(1)/place.mk,$$($(1)_SCAN_HASH))
$(1)_PLACE := build/$(1)/stamps/place-$$($(1)_PLACE_HASH)
$(1)_CTS_HASH := $$(call content_hash,$(CTS_FILES) $$(wildcard flow/$(1)/cts.mk),$$($(1)_PLACE_HASH))
$(1)_CTS := build/$(1)/stamps/cts-$$($(1)_CTS_HASH)
$(1)_GROUTE_HASH := $$(call content_hash,$(GROUTE_FILES) $$(wildcard flow/$(1)/route.mk),$$($(1)_CTS_HASH))
$(1)_GROUTE := build/$(1)/stamps/groute-$$($(1)_GROUTE_HASH)
$(1)_ROUTE_HASH := $$(call content_hash,$(ROUTE_FILES),$$($(1)_GROUTE_HASH))
$(1)_ROUTE := build/$(1)/stamps/route-$$($(1)_ROUTE_HASH)
$(1)_RECOVER_HASH := $$(call content_hash,$(RECOVER_FILES) $$(wildcard flow/$(1)/recover.mk flow/$(1)/hold_recovery.tcl) $$(if $$($(1)_HOLD_ECO_STEPS),$$(addprefix scripts/,timing_report.tcl timing.py budget_report.py port_budget.py flat_timing.py)),$$($(1)_ROUTE_HASH) $$($(1)_HOLD_ECO_STEPS) $$(HOLD_ECO_FLAT_TARGET) $$(BUDGET_ECO_TARGET))
$(1)_RECOVER := build/$(1)/stamps/recover-$$($(1)_RECOVER_HASH)
$(1)_FINAL_HASH := $$(call content_hash,$(FINAL_FILES),$$($(1)_RECOVER_HASH) $$($(1)_FINAL_INPUTS))
$(1)_FINAL := build/$(1)/stamps/final-$$($(1)_FINAL_HASH)

synth-$(1): $$($(1)_SYNTH)
floorplan-$(1): $$($(1)_FLOORPLAN)
scan-$(1): $$($(1)_SCAN)
place-$(1): $$($(1)_PLACE)
cts-$(1): $$($(1)_CTS)
groute-$(1): $$($(1)_GROUTE)
route-$(1): $$($(1)_ROUTE)
recover-$(1): $$($(1)_RECOVER)
final-$(1): $$($(1)_FINAL)

# synthesis at full size, flat for layout and with units kept for the counts
$$($(1)_SYNTH):
	@echo "== synthesis of $(1)"
	mkdir -p build/$(1)
	start=$$$$(date +%s)
	export SYNTH_TOP=$(1) SYNTH_FILES="$$($(1)_RTL)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  SYNTH_LIBS="$(SS_LIBS) $(MEMORY_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
	  SYNTH_SDC=$$($(1)_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_THREADS=$(THREADS) \
	  SYNTH_EFFORT=high SYNTH_RESETS=rst_n
	SYNTH_PARAMETERS="$$($(1)_PARAMETERS)" SYNTH_UNITS=0 \
	  $$(call synth_run,build/$(1)/synth,build/$(1)/synth.log)
	SYNTH_PARAMETERS="$$($(1)_PARAMETERS)" SYNTH_UNITS=1 \
	  $$(call synth_run,build/$(1)/synth_units,build/$(1)/synth_units.log)
	cp build/$(1)/synth/netlist.v build/$(1)/synth.v
	$$(call synth_unit_counts,build/$(1)/synth_units/cells_by_module.txt,$$(or $$($(1)_PARAMETERS),$(1))) > build/$(1)/cells.txt
	$$(if $$(filter FIT_LANES=1,$$($(1)_PARAMETERS)), \
	  SYNTH_PARAMETERS="FIT_LANES=2" SYNTH_UNITS=1 \
	  $$(call synth_run,build/$(1)/synth_lanes2,build/$(1)/synth_lanes2.log) ; \
	  $$(call synth_unit_counts,build/$(1)/synth_lanes2/cells_by_module.txt,FIT_LANES=2) >> build/$(1)/cells.txt)
	$$(call record,$(1),synth,$$$$(head -1 build/$(1)/cells.txt) $$$$(grep -h '^worst slack' build/$(1)/synth/results.txt) $$$$(( $$$$(date +%s) - start )) s)
	rm -f build/$(1)/stamps/synth-* && mkdir -p build/$(1)/stamps && touch $$@

# floorplan: outline, pins, scan flops, memories, taps and grid
# the layout reads the constraints with scan_en free (flow/common/scan_free.sdc),
# and with a level's own corrections for the router's timer (flow/<level>/flow.sdc)
$$($(1)_FLOORPLAN): $$($(1)_SYNTH) $$($(1)_FLOORPLAN_DEPENDS)
	@echo "== floorplan of $(1)"
	start=$$$$(date +%s)
	rm -rf build/$(1)/pnr
	mkdir -p $$(call results,$(1))
	cp build/$(1)/synth.v $$(call results,$(1))/1_2_yosys.v
	{ sed '/set_case_analysis.*scan_en/d' $$($(1)_SDC); cat flow/common/scan_free.sdc $$(wildcard flow/$(1)/flow.sdc); } > $$(call results,$(1))/1_2_yosys.sdc
	$$(call ORFS,$(1)) do-1_synth > build/$(1)/floorplan.log 2>&1 || { tail -30 build/$(1)/floorplan.log; exit 1; }
	$$(call layout_log_check,$$(call logs,$(1))/1_synth.log)
	$$(call ORFS,$(1)) do-floorplan >> build/$(1)/floorplan.log 2>&1 || { tail -30 build/$(1)/floorplan.log; exit 1; }
	$$(call record,$(1),floorplan,$$$$(( $$$$(date +%s) - start )) s)
	rm -f build/$(1)/stamps/floorplan-* && touch $$@

# first global placement, then the scan chains by location
$$($(1)_SCAN): $$($(1)_FLOORPLAN)
	@echo "== global placement and scan chains of $(1)"
	start=$$$$(date +%s)
	$$(call ORFS,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp > build/$(1)/scan.log 2>&1 || { tail -30 build/$(1)/scan.log; exit 1; }
	cp $$(call reports,$(1))/scan_stitch.txt build/$(1)/scan_stitch.txt
	$$(call record,$(1),scan,$$$$(grep -c '^chain' build/$(1)/scan_stitch.txt) chains $$$$(( $$$$(date +%s) - start )) s)
	rm -f build/$(1)/stamps/scan-* && touch $$@

# repair of slew and load, detailed placement
$$($(1)_PLACE): $$($(1)_SCAN)
	@echo "== placement of $(1)"
	start=$$$$(date +%s)
	$$(call ORFS,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc > build/$(1)/place.log 2>&1 || { tail -30 build/$(1)/place.log; exit 1; }
	cp $$(call results,$(1))/3_place.def build/$(1)/placed.def
	cp $$(call reports,$(1))/place_timing.rpt build/$(1)/place_timing.rpt
	$$(call draw,$(1),build/$(1)/placed.def,build/$(1)/placed.png,0)
	$$(call record,$(1),place,$$$$(grep -h '^summary' build/$(1)/place_timing.rpt | cut -d' ' -f2-) $$$$(( $$$$(date +%s) - start )) s)
	rm -f build/$(1)/stamps/place-* && touch $$@

# clock tree, then timing repair against the tree at both corners
$$($(1)_CTS): $$($(1)_PLACE)
	@echo "== clock tree of $(1)"
	start=$$$$(date +%s)
	$$(call ORFS,$(1)) do-cts > build/$(1)/cts.log 2>&1 || { tail -30 build/$(1)/cts.log; exit 1; }
	$$(call record,$(1),cts,$$$$(grep -h '^summary' $$(call reports,$(1))/cts_summary.txt | cut -d' ' -f2-) $$$$(( $$$$(date +%s) - start )) s)
	rm -f build/$(1)/stamps/cts-* && touch $$@

# global routing, judged before the detailed router starts
$$($(1)_GROUTE): $$($(1)_CTS)
	@echo "== global routing of $(1)"
	start=$$$$(date +%s)
	$$(call ORFS,$(1)) do-5_1_grt > build/$(1)/groute.log 2>&1 || { tail -30 build/$(1)/groute.log; exit 1; }
	$$(call record,$(1),groute,$$$$(grep -h '^summary' $$(call reports,$(1))/groute_summary.txt | cut -d' ' -f2-) $$$$(( $$$$(date +%s) - start )) s)
	grep -q 'overflow 0$$$$' $$(call reports,$(1))/groute_summary.txt || { echo "global routing of $(1) overflows"; exit 1; }
	rm -f build/$(1)/stamps/groute-* && touch $$@

# detailed routing, antenna repair and fill
$$($(1)_ROUTE): $$($(1)_GROUTE)
	@echo "== detailed routing of $(1)"
	start=$$$$(date +%s)
	$$(call ORFS,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > build/$(1)/route.log 2>&1 || { tail -30 build/$(1)/route.log; exit 1; }
	$$(call record,$(1),route,violations $$$$(grep -c 'violation type' $$(call reports,$(1))/5_route_drc.rpt || true) $$$$(( $$$$(date +%s) - start )) s)
	rm -f build/$(1)/stamps/route-* && touch $$@

# recovery on the router's database, copied again to 5_route.odb each time:
# a level's own hold recovery first, where it has one, then smaller sizes and
# higher threshold voltages where timing allows, then delay cells in front of
# the ends whose hold at the fast corner alone falls short, read again after
$$($(1)_RECOVER): $$($(1)_ROUTE)
	@echo "== recovery of $(1)"
	start=$$$$(date +%s)
	$$(call ORFS,$(1)) do-5_route do-5_route.sdc > build/$(1)/recover.log 2>&1 || { tail -30 build/$(1)/recover.log; exit 1; }
	$$(if $$(wildcard flow/$(1)/hold_recovery.tcl),$$(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/hold_recovery.tcl \
	  RUN_LOG_NAME_STEM=5_4_hold_recovery >> build/$(1)/recover.log 2>&1 || { tail -30 build/$(1)/recover.log; exit 1; })
	$$(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/recover.tcl RUN_LOG_NAME_STEM=5_5_recover >> build/$(1)/recover.log 2>&1 || { tail -30 build/$(1)/recover.log; exit 1; }
	rm -f $$(call reports,$(1))/hold_eco.txt
	for step in $$(or $$($(1)_HOLD_ECO_STEPS),$$(HOLD_ECO_STEPS)); do
	  if [ $$$$step = flat ]; then
	    $$(hold_eco_flat) > build/$(1)/hold_eco_flat.log 2>&1 && grep -q '^TIMING DONE' build/$(1)/hold_eco_flat.rpt \
	      || { tail -20 build/$(1)/hold_eco_flat.log; echo "flat timing for the hold ECO stopped"; exit 1; }
	    echo "flat timing, fast corner: $$$$(grep -h '^GROUP {clk}' build/$(1)/hold_eco_flat.rpt | cut -d' ' -f3-)" >> $$(call reports,$(1))/hold_eco.txt
	    continue
	  fi
	  if [ $$$$step = short ]; then
	    rm -f $$(call results,$(1))/budget_short.txt $$(call results,$(1))/budget_short_min.txt
	    $$(budget_short) > build/$(1)/budget_short.log 2>&1 || true
	    grep -q '^\(PASS\|FAIL\) frozen budgets: [0-9]' build/$(1)/budget_short.log && test -f $$(call results,$(1))/budget_short.txt \
	      && test -f $$(call results,$(1))/budget_short_min.txt \
	      || { tail -5 build/$(1)/budget_short.log; echo "the budget check for the budget ECO stopped"; exit 1; }
	    continue
	  fi
	  corners=$$$${step%%:*}
	  $$(call ORFS,$(1)) $$$$([ $$$$corners = both ] || echo CORNERS=$$$$corners) run RUN_SCRIPT=$(CURDIR)/flow/common/hold_eco.tcl \
	    HOLD_ECO_STEP=$$$${step#*:} $$(if $$($(1)_HOLD_ECO_STEPS),HOLD_ECO_FLAT_TARGET=$$(HOLD_ECO_FLAT_TARGET) BUDGET_ECO_TARGET=$$(BUDGET_ECO_TARGET)) \
	    RUN_LOG_NAME_STEM=5_6_hold_eco_$$$${step#*:} >> build/$(1)/recover.log 2>&1 || { tail -30 build/$(1)/recover.log; exit 1; }
	done
	cp $$(call reports,$(1))/hold_eco.txt build/$(1)/hold_eco.txt
	cp $$(call reports,$(1))/recover.txt build/$(1)/recover.txt
	$$(if $$(wildcard flow/$(1)/hold_recovery.tcl),cp $$(call reports,$(1))/hold_recovery.txt build/$(1)/hold_recovery.txt)
	$$(call record,$(1),recover,$$$$(grep -h '^summary' build/$(1)/recover.txt | cut -d' ' -f2-)$$(if $$(wildcard flow/$(1)/hold_recovery.tcl),$$(comma) $$$$(grep -h '^hold buffers' build/$(1)/hold_recovery.txt | cut -d';' -f1))$$(comma) $$(if $$($(1)_HOLD_ECO_STEPS),$$$$(grep -h '^budget: .* links\|^budget: no' build/$(1)/hold_eco.txt)$$(comma)) hold ECO $$$$(grep -h '^added\|^no ends' build/$(1)/hold_eco.txt)$$(comma) then $$$$(for kind in 'fast corner alone' 'slow corner alone' 'flat timing$$(comma)'; do grep -h "^$$$$kind" build/$(1)/hold_eco.txt | tail -1; done | tr '\n' ' ')$$$$(( $$$$(date +%s) - start )) s)
	rm -f build/$(1)/stamps/recover-* && touch $$@

# final database, netlist, parasitics, chains, clock report and GDS
$$($(1)_FINAL): $$($(1)_RECOVER) $$($(1)_FINAL_DEPENDS)
	@echo "== final outputs of $(1)"
	start=$$$$(date +%s)
	$$(call ORFS,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > build/$(1)/final.log 2>&1 || { tail -30 build/$(1)/final.log; exit 1; }
	$$(call ORFS,$(1)) do-gds >> build/$(1)/final.log 2>&1 || { tail -30 build/$(1)/final.log; exit 1; }
	cp $$(call results,$(1))/6_final.def build/$(1)/final.def
	cp $$(call results,$(1))/6_final.v build/$(1)/final.v
	cp $$(call results,$(1))/6_final.spef build/$(1)/final.spef
	$$(if $$(filter $(1),$(PARTITIONS)),python3 flow/common/gds_pins.py $$(call results,$(1))/6_final.gds build/$(1)/final.gds,cp $$(call results,$(1))/6_final.gds build/$(1)/final.gds)
	cp $$(call reports,$(1))/scan_chains.txt $$(call reports,$(1))/clock_tree.txt build/$(1)/
	$$(if $$(filter $(1),$(PARTITIONS)),,cp $$(call reports,$(1))/partition_contacts.txt build/$(1)/)
	$$(call draw,$(1),build/$(1)/final.def,build/$(1)/routed.png,1)
	$$(call record,$(1),final,$$$$(grep -h '^summary' $$(call reports,$(1))/final_summary.txt | cut -d' ' -f2-) $$$$(( $$$$(date +%s) - start )) s)
	rm -f build/$(1)/stamps/final-* && touch $$@
endef

# views of a routed partition: LEF, and a timing model for each corner in a
# session of its own, from the constraints without driving cells
define view_rules
$(1)_VIEWS_HASH := $$(call content_hash,flow/common/abstract.tcl,$$($(1)_FINAL_HASH))
$(1)_VIEWS := build/$(1)/stamps/views-$$($(1)_VIEWS_HASH)

views-$(1): $$($(1)_VIEWS)

$$($(1)_VIEWS): $$($(1)_FINAL)
	@echo "== views of $(1)"
	mkdir -p build/$(1)/views
	sed '/set_driving_cell/d' $$(call results,$(1))/1_2_yosys.sdc > $$(call results,$(1))/views.sdc
	for corner in slow typical fast; do
	  ABSTRACT_SDC=views.sdc ABSTRACT_CORNER=$$$$corner ABSTRACT_DIR=$(CURDIR)/build/$(1)/views \
	    $$(call ORFS,$(1)) CORNERS=$$$$corner run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=views_$$$$corner > build/$(1)/views_$$$$corner.log 2>&1 || { tail -20 build/$(1)/views_$$$$corner.log; exit 1; }
	done
	rm -f build/$(1)/stamps/views-* && touch $$@
endef

# partitions first: the top's floorplan depends on their views, its GDS on theirs
$(foreach level,$(PARTITIONS),$(eval $(call level_rules,$(level))))
$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))
$(eval $(call level_rules,ofi_top))

# Every end's hold at the fast corner alone, read by the hold ECO's own session
# (its ends step with no bound) on a copy of each level's final database, then
# joined with sign-off's FF hold in functional mode. The spread of the two sets
# the hold ECO's allowance (flow/common/recover.mk). The copy is a flow variant
# of its own, so the recovery stage's files stay as they are.
ALLOWANCE := build/hold_allowance
ALLOWANCE_LEVELS ?= $(LEVELS)
ALLOWANCE_SIGNOFF ?= build/signoff
# percent of a level's ends that may stand in one list alone
ALLOWANCE_UNMATCHED ?= 0.5
# sign-off's functional mode holds scan_en low, so it times no hold at a scan
# flop's SE pin or a partition's scan_en pin, which the layout's constraints leave free
ALLOWANCE_UNTIMED := '*/SE' '*/scan_en'
allowance_results = build/$(1)/pnr/results/asap7/$(1)/allowance
hold_allowance = python3 scripts/hold_allowance.py --unmatched-share $(ALLOWANCE_UNMATCHED) --untimed $(ALLOWANCE_UNTIMED)

define allowance_rules
$(ALLOWANCE)/$(1)_flow.txt: $$(call results,$(1))/6_final.odb flow/common/hold_eco.tcl
	@echo "== hold of every end of $(1) at the fast corner alone"
	rm -rf $$(call allowance_results,$(1))
	mkdir -p $$(call allowance_results,$(1)) $(ALLOWANCE)
	cp $$(call results,$(1))/6_final.odb $$(call allowance_results,$(1))/5_route.odb
	cp $$(call results,$(1))/1_2_yosys.sdc $$(call allowance_results,$(1))/
	$$(call ORFS,$(1)) FLOW_VARIANT=allowance CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/common/hold_eco.tcl \
	  HOLD_ECO_STEP=ends HOLD_ECO_TARGET=1000000 RUN_LOG_NAME_STEM=hold_ends > $(ALLOWANCE)/$(1)_flow.log 2>&1 \
	  || { tail -30 $(ALLOWANCE)/$(1)_flow.log; exit 1; }
	cp $$(call allowance_results,$(1))/hold_eco_ends.txt $$@
endef
$(foreach level,$(LEVELS),$(eval $(call allowance_rules,$(level))))

.PHONY: hold-allowance hold-allowance-negative
hold-allowance: $(foreach level,$(ALLOWANCE_LEVELS),$(ALLOWANCE)/$(level)_flow.txt)
	@$(hold_allowance) $(foreach level,$(ALLOWANCE_LEVELS),--level $(level) $(ALLOWANCE)/$(level)_flow.txt \
	  $(ALLOWANCE_SIGNOFF)/$(level)/timing/func/FF/sta.tsv) --report $(ALLOWANCE)/hold_allowance.txt

hold-allowance-negative:
	@python3 scripts/negative.py tests/cases/hold_allowance_garbled.json --log $(ALLOWANCE)/negative/hold_allowance_garbled.log -- \
	  $(hold_allowance) --level ofi_slice tests/cases/hold_allowance_garbled.txt tests/cases/hold_allowance_garbled.tsv

# The top's placement check passes its own check_setup report, with the two
# reset synchronisers' ports and first stages excused, and fails the same
# report with one more unconstrained endpoint.
PLACE_CHECKS_OUT := build/place_checks
top_excused = $(shell sed -n 's/^export PLACE_EXCUSED_$(1) = //p' flow/ofi_top/place.mk)
setup_findings = tclsh flow/common/setup_findings.tcl $(1) "$(call top_excused,ENDPOINTS)" "$(call top_excused,INPUTS)"

.PHONY: place-checks-negative
place-checks-negative:
	@mkdir -p $(PLACE_CHECKS_OUT)
	$(call setup_findings,tests/cases/check_setup_top.rpt) > $(PLACE_CHECKS_OUT)/top.log 2>&1 \
	  || { cat $(PLACE_CHECKS_OUT)/top.log; echo "FAIL the top's own check_setup report does not pass"; exit 1; }
	python3 scripts/negative.py tests/cases/check_setup_unconstrained.json --log $(PLACE_CHECKS_OUT)/negative.log -- \
	  $(call setup_findings,tests/cases/check_setup_unconstrained.rpt)

# Each level's spare cell settings (flow/LEVEL/spares.tcl), from synthesis's
# cells by unit and the kit's SS tables; the files are committed.
.PHONY: spare-plan
spare-plan: $(foreach level,$(LEVELS),$($(level)_SYNTH))
	python3 scripts/spare_plan.py --liberty $(KIT)/lib/NLDM \
	  $(foreach level,$(LEVELS),--units $(level)=build/$(level)/synth_units/cells_by_module.txt) --out flow

# The budget ECO reads -max at SS alone. The -min sides of the links that it
# leaves to the routed top are listed at FF from flat timing of the build's
# layouts in both modes, with every side's slack (run H1).
BUDGET_MARGINS := build/budget_margins
BUDGET_MARGIN_GROUPS := cfg_ cl_ rst_n
BUDGET_MARGIN_BELOW := 10

.PHONY: budget-margins
budget-margins:
	@mkdir -p $(BUDGET_MARGINS)
	python3 scripts/budget_report.py --timer "$(CHECK_TIMER)" --jobs 1 --corners FF $(check_netlists) $(check_spefs) \
	  --sdc func=constraints/ofi_top.func.sdc --sdc shift=constraints/ofi_top.shift.sdc \
	  $(foreach level,$(PARTITIONS),--memory-sdc constraints/$(level).func.sdc) $(check_budget_sdcs) \
	  --out $(BUDGET_MARGINS) --sides $(BUDGET_MARGINS)/sides.txt > $(BUDGET_MARGINS)/budget_report.log 2>&1 || true
	grep -q '^\(PASS\|FAIL\) frozen budgets: [0-9]' $(BUDGET_MARGINS)/budget_report.log && test -s $(BUDGET_MARGINS)/sides.txt \
	  || { tail -5 $(BUDGET_MARGINS)/budget_report.log; echo "FAIL budget margins: the budget report stopped"; exit 1; }
	python3 scripts/side_margins.py $(BUDGET_MARGINS)/sides.txt --bound min --corner FF --groups $(BUDGET_MARGIN_GROUPS) \
	  --below $(BUDGET_MARGIN_BELOW) > $(BUDGET_MARGINS)/margins.txt || { cat $(BUDGET_MARGINS)/margins.txt; exit 1; }
	cat $(BUDGET_MARGINS)/margins.txt

# Functional ECOs on routed levels: RTL, model and bench changes are patches
# in eco/, applied here to one copy of the sources, and each changed level has
# its own design description and sign-off configuration (LEVEL_eco). With no
# patch in eco/ no ECO is built.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_LEVELS := $(if $(ECO_PATCHES),$(filter $(LEVELS),$(patsubst signoff/%_eco.toml,%,$(wildcard signoff/*_eco.toml))))
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_COPIED := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*/*.v tb/*/*.sv model/*.py))
# the directed case that the patched generator writes, committed
ECO_CASES := $(sort $(wildcard tests/cases/frame_10.*))
ECO_SOURCES := $(ECO_BUILD)/stamps/sources-$(call content_hash,$(ECO_COPIED) $(ECO_PATCHES) $(ECO_CASES),$(ECO_PATCHES))
ECO_LEVEL_DIR := $(ECO_BUILD)/levels
eco_build = build/$(1)_eco
eco_results = build/$(1)_eco/pnr/results/asap7/$(1)/base
eco_reports = build/$(1)_eco/pnr/reports/asap7/$(1)/base
# a level's build folder in the ECO's design: the ECO's where it has one
eco_level = $(if $(filter $(1),$(ECO_LEVELS)),build/$(1)_eco,build/$(1))

ifneq ($(ECO_PATCHES),)
.PHONY: eco-sources eco-levels checks-eco handoff-eco
eco-sources: $(ECO_SOURCES)

# The patched generator writes every frame case of the patched bench into the
# copy; its directed case must equal the committed one.
$(ECO_SOURCES): $(ECO_COPIED) $(ECO_PATCHES) $(ECO_CASES)
	@echo "== sources of the ECO"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch
	done
	python3 $(ECO_SRC)/model/gen_cases.py > $(ECO_BUILD)/cases.log 2>&1 || { tail -20 $(ECO_BUILD)/cases.log; exit 1; }
	for case in $(ECO_CASES); do
	  cmp -s $$case $(ECO_SRC)/$$case || { echo "$$case differs from what the patched generator writes"; exit 1; }
	done
	rm -f $(ECO_BUILD)/stamps/sources-* && mkdir -p $(ECO_BUILD)/stamps && touch $@

# each level's folder in the ECO's design, for the project's checks and the kit
eco-levels: $(foreach level,$(ECO_LEVELS),final-$(level)_eco) $(if $(filter ofi_slice,$(ECO_LEVELS)),views-ofi_slice_eco)
	@rm -rf $(ECO_LEVEL_DIR)
	mkdir -p $(ECO_LEVEL_DIR)
	$(foreach level,$(LEVELS),ln -s ../../$(notdir $(call eco_level,$(level))) $(ECO_LEVEL_DIR)/$(level);)

checks-eco: eco-levels
	@$(MAKE) --no-print-directory checks CHECKS_FROM=$(ECO_LEVEL_DIR) CHECKS_OUT=$(ECO_BUILD)/checks

# the hand-off kit of the ECO's design: its top and slice, the released stitch
handoff-eco: eco-levels
	@$(MAKE) --no-print-directory handoff HANDOFF=build/handoff_eco HANDOFF_CHECKS_FROM=$(ECO_LEVEL_DIR) \
	  HANDOFF_TOP_BUILD=$(call eco_build,ofi_top) HANDOFF_TOP_RESULTS=$(call eco_results,ofi_top) HANDOFF_TOP_STAMP=$(ofi_top_ECO_FINAL) \
	  HANDOFF_SLICE_BUILD=$(call eco_build,ofi_slice) HANDOFF_SLICE_FINAL=$(ofi_slice_ECO_FINAL) HANDOFF_SLICE_VIEWS=$(ofi_slice_ECO_VIEWS) \
	  HANDOFF_PARTITION_BUILD="$(addprefix $(CURDIR)/,$(foreach level,$(PARTITIONS),$(call eco_level,$(level))))" \
	  HANDOFF_NOTE="The top and the slice are metal-only ECOs of release 1.3's routed levels on their spare cells, as eco/README.rst describes; the stitch is release 1.3's."
endif

# $(1) level
define eco_rules
$(1)_ECO_RTL = $$(call json_list,designs/$(1)_eco.json,["files"])
$(1)_ECO_SYNTH := $(call eco_build,$(1))/stamps/synth-$$(call content_hash,$$($(1)_SDC) tools/synth.tcl tools/tools.mk,$(ECO_SOURCES) $$($(1)_PARAMETERS) $$($(1)_BLACKBOXES) $(SS_LIBS) $(MEMORY_LIBS) $(DONT_USE))
$(1)_ECO_CONES := $(call eco_build,$(1))/stamps/cones-$$(call content_hash,eco/cones.py,$$($(1)_ECO_SYNTH) $$($(1)_SYNTH) $(SS_LIBS))
# the top's ECO takes the partitions of the ECO's design
$(1)_ECO_PARTITIONS := $$(if $$(filter ofi_top,$(1)),$$(foreach level,$(PARTITIONS),$$(call eco_level,$$(level))))
$(1)_ECO_DEPENDS := $$(foreach level,$$(filter $(PARTITIONS),$(ECO_LEVELS)),$$(if $$(filter ofi_top,$(1)),$$($$(level)_ECO_VIEWS)))
$(1)_ECO_NETS := $$(wildcard eco/$(1).nets)
$(1)_ECO_FINAL := $(call eco_build,$(1))/stamps/final-$$(call content_hash,eco/spare_eco.tcl eco/spare_paths.tcl eco/$(1).tcl $$(if $$($(1)_ECO_NETS),eco/find_nets.py eco/cones.py $$($(1)_ECO_NETS)) $(FINAL_FILES),$$($(1)_ECO_CONES) $$($(1)_FINAL_HASH) $$(foreach stamp,$$($(1)_ECO_DEPENDS),$$(notdir $$(stamp))))
$(1)_ECO_VIEWS := $(call eco_build,$(1))/stamps/views-$$(call content_hash,flow/common/abstract.tcl,$$(notdir $$($(1)_ECO_FINAL)))
$(1)_ECO_EQUIVALENCE := $(call eco_build,$(1))/stamps/equivalence-$$(call content_hash,tools/equivalence.sh,$$(notdir $$($(1)_ECO_FINAL)))
$(1)_ECO_ORFS = $$(call ORFS,$(1)) WORK_HOME=$(CURDIR)/$(call eco_build,$(1))/pnr \
  $$(if $$($(1)_ECO_PARTITIONS),PARTITION_BUILD="$$(addprefix $(CURDIR)/,$$($(1)_ECO_PARTITIONS))")

.PHONY: synth-$(1)_eco cones-$(1)_eco final-$(1)_eco views-$(1)_eco equivalence-$(1)_eco
synth-$(1)_eco: $$($(1)_ECO_SYNTH)
cones-$(1)_eco: $$($(1)_ECO_CONES)
final-$(1)_eco: $$($(1)_ECO_FINAL)
views-$(1)_eco: $$($(1)_ECO_VIEWS)
equivalence-$(1)_eco: $$($(1)_ECO_EQUIVALENCE)

# the patched level, synthesised as the release's was
$$($(1)_ECO_SYNTH): $(ECO_SOURCES)
	@echo "== synthesis of $(1)_eco"
	mkdir -p $(call eco_build,$(1))
	export SYNTH_TOP=$(1) SYNTH_FILES="$$($(1)_ECO_RTL)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  SYNTH_LIBS="$(SS_LIBS) $(MEMORY_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
	  SYNTH_SDC=$$($(1)_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_THREADS=$(THREADS) \
	  SYNTH_EFFORT=high SYNTH_RESETS=rst_n SYNTH_PARAMETERS="$$($(1)_PARAMETERS)" SYNTH_UNITS=0
	$$(call synth_run,$(call eco_build,$(1))/synth,$(call eco_build,$(1))/synth.log)
	cp $(call eco_build,$(1))/synth/netlist.v $(call eco_build,$(1))/synth.v
	rm -f $(call eco_build,$(1))/stamps/synth-* && mkdir -p $(call eco_build,$(1))/stamps && touch $$@

# the registers whose next state the patch changes, and their new cones
$$($(1)_ECO_CONES): $$($(1)_ECO_SYNTH) $$($(1)_SYNTH)
	@echo "== cones of $(1)_eco"
	mkdir -p $(call eco_build,$(1))/eco
	python3 eco/cones.py --released build/$(1)/synth.v --patched $(call eco_build,$(1))/synth.v \
	  $$(addprefix --liberty ,$(SS_LIBS)) --edits $(call eco_build,$(1))/eco/cones_edits.tcl \
	  --report $(call eco_build,$(1))/eco/cones.txt > $(call eco_build,$(1))/cones.log 2>&1 \
	  || { tail -20 $(call eco_build,$(1))/cones.log; exit 1; }
	rm -f $(call eco_build,$(1))/stamps/cones-* && mkdir -p $(call eco_build,$(1))/stamps && touch $$@

# the metal-only ECO on the release's routed level: spares connected by
# eco/$(1).tcl, the changed nets routed again, then the final report,
# parasitics and GDS as the flow writes them
$$($(1)_ECO_FINAL): $$($(1)_ECO_CONES) $$($(1)_FINAL) $$($(1)_ECO_DEPENDS)
	@echo "== layout of $(1)_eco"
	start=$$$$(date +%s)
	rm -rf $(call eco_build,$(1))/pnr
	mkdir -p $(call eco_results,$(1))
	cp $$(call results,$(1))/6_final.odb $(call eco_results,$(1))/eco_start.odb
	cp $$(call results,$(1))/6_final.sdc $(call eco_results,$(1))/eco_start.sdc
	cp $$(addprefix $$(call results,$(1))/,1_2_yosys.v 1_2_yosys.sdc 5_route.sdc 6_1_fill.sdc) $(call eco_results,$(1))/
	$$(if $$($(1)_ECO_NETS),python3 eco/find_nets.py --netlist build/$(1)/final.v $$(addprefix --liberty ,$(SS_LIBS)) \
	  --spec $$($(1)_ECO_NETS) --rare 'apb_paddr*' --out $(call eco_build,$(1))/eco/nets.tcl > $(call eco_build,$(1))/nets.log 2>&1 \
	  || { tail -20 $(call eco_build,$(1))/nets.log; exit 1; })
	$$(if $$($(1)_ECO_NETS),ECO_NETS=$(CURDIR)/$(call eco_build,$(1))/eco/nets.tcl) \
	ECO_EDITS=$(CURDIR)/eco/$(1).tcl ECO_PLAN=$(CURDIR)/flow/$(1)/spares.tcl ECO_REPORT=$(CURDIR)/$(call eco_build,$(1))/eco/eco_report.txt \
	  ECO_USED=$(CURDIR)/$(call eco_build,$(1))/spares_used.txt \
	  $$($(1)_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/spare_eco.tcl RUN_LOG_NAME_STEM=eco > $(call eco_build,$(1))/eco.log 2>&1 \
	  || { tail -30 $(call eco_build,$(1))/eco.log; exit 1; }
	$$($(1)_ECO_ORFS) do-6_final.sdc do-6_report > $(call eco_build,$(1))/final.log 2>&1 || { tail -30 $(call eco_build,$(1))/final.log; exit 1; }
	$$($(1)_ECO_ORFS) do-gds >> $(call eco_build,$(1))/final.log 2>&1 || { tail -30 $(call eco_build,$(1))/final.log; exit 1; }
	ECO_USED=$(CURDIR)/$(call eco_build,$(1))/spares_used.txt ECO_PATHS=$(CURDIR)/$(call eco_build,$(1))/spare_paths.txt \
	  $$($(1)_ECO_ORFS) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/eco/spare_paths.tcl RUN_LOG_NAME_STEM=spare_paths \
	  >> $(call eco_build,$(1))/final.log 2>&1 || { tail -30 $(call eco_build,$(1))/final.log; exit 1; }
	for kind in def v spef; do
	  cp $(call eco_results,$(1))/6_final.$$$$kind $(call eco_build,$(1))/final.$$$$kind
	done
	$$(if $$(filter $(1),$(PARTITIONS)),python3 flow/common/gds_pins.py $(call eco_results,$(1))/6_final.gds $(call eco_build,$(1))/final.gds,cp $(call eco_results,$(1))/6_final.gds $(call eco_build,$(1))/final.gds)
	cp $(call eco_reports,$(1))/scan_chains.txt $(call eco_reports,$(1))/clock_tree.txt $(call eco_build,$(1))/
	$$(if $$(filter $(1),$(PARTITIONS)),,cp $(call eco_reports,$(1))/partition_contacts.txt $(call eco_build,$(1))/)
	$$(call draw,$(1),$(call eco_build,$(1))/final.def,$(call eco_build,$(1))/routed.png,1)
	$$(call record,$(1)_eco,eco,$$$$(tail -1 $(call eco_build,$(1))/eco/eco_report.txt | cut -d' ' -f2-) $$$$(grep -h '^summary' $(call eco_reports,$(1))/final_summary.txt | cut -d' ' -f2-) $$$$(( $$$$(date +%s) - start )) s)
	rm -f $(call eco_build,$(1))/stamps/final-* && mkdir -p $(call eco_build,$(1))/stamps && touch $$@

# a changed partition's views, one corner a session, as the release's
$$($(1)_ECO_VIEWS): $$($(1)_ECO_FINAL)
	@echo "== views of $(1)_eco"
	mkdir -p $(call eco_build,$(1))/views
	sed '/set_driving_cell/d' $(call eco_results,$(1))/1_2_yosys.sdc > $(call eco_results,$(1))/views.sdc
	for corner in slow typical fast; do
	  ABSTRACT_SDC=views.sdc ABSTRACT_CORNER=$$$$corner ABSTRACT_DIR=$(CURDIR)/$(call eco_build,$(1))/views \
	    $$($(1)_ECO_ORFS) CORNERS=$$$$corner run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=views_$$$$corner > $(call eco_build,$(1))/views_$$$$corner.log 2>&1 \
	    || { tail -20 $(call eco_build,$(1))/views_$$$$corner.log; exit 1; }
	done
	rm -f $(call eco_build,$(1))/stamps/views-* && mkdir -p $(call eco_build,$(1))/stamps && touch $$@

# the ECO's routed netlist against the patched RTL, scan held off; make
# signoff runs it at the top, since on the routed slice, with its chains and
# spares, the checker found no relation between the registers (run E3)
$$($(1)_ECO_EQUIVALENCE): export BLACKBOXES := $$($(1)_BLACKBOXES)
$$($(1)_ECO_EQUIVALENCE): export CLOCKS := $$(if $$(filter ofi_top,$(1)),clk pclk)
$$($(1)_ECO_EQUIVALENCE): $$($(1)_ECO_FINAL)
	@echo "== equivalence of $(1)_eco"
	$$(call equivalence_run,$(call eco_build,$(1))/equivalence,$(1),$(call eco_build,$(1))/final.v,$(call eco_build,$(1))/synth/hints,$(SS_LIBS) $(MEMORY_LIBS),$$($(1)_ECO_RTL),$$($(1)_PARAMETERS),$(call eco_build,$(1))/equivalence.log)
	$$(call record,$(1)_eco,equivalence,$$$$(grep -ho 'Verdict: [A-Z-]*' $(call eco_build,$(1))/equivalence.log))
	rm -f $(call eco_build,$(1))/stamps/equivalence-* && mkdir -p $(call eco_build,$(1))/stamps && touch $$@
endef

# partitions first, since the top's ECO reads their views
$(foreach level,$(filter $(PARTITIONS),$(ECO_LEVELS)) $(filter-out $(PARTITIONS),$(ECO_LEVELS)),$(eval $(call eco_rules,$(level))))

# the cone search on two equal netlists must find nothing to patch, and fail
.PHONY: cones-eco-negative
cones-eco-negative: $(ofi_top_SYNTH)
	@python3 scripts/negative.py tests/cases/eco_cones_same.json --log $(ECO_BUILD)/negative/eco_cones_same.log -- \
	  python3 eco/cones.py --released build/ofi_top/synth.v --patched build/ofi_top/synth.v \
	  $(addprefix --liberty ,$(SS_LIBS)) --edits $(ECO_BUILD)/negative/edits.tcl --report $(ECO_BUILD)/negative/cones.txt

# equivalence of the placed netlist with the RTL, scan held off
define equivalence_rules
$(1)_EQUIVALENCE := build/$(1)/stamps/equivalence-$$(call content_hash,tools/equivalence.sh,$$($(1)_PLACE_HASH))

equivalence-$(1): $$($(1)_EQUIVALENCE)

$$($(1)_EQUIVALENCE): $$($(1)_PLACE)
	@echo "== equivalence of $(1)"
	$$(call equivalence_run,build/$(1)/equivalence,$(1),$$(call results,$(1))/3_place.v,build/$(1)/synth/hints,$(SS_LIBS) $(MEMORY_LIBS),$$($(1)_RTL),$$($(1)_PARAMETERS),build/$(1)/equivalence.log)
	$$(call record,$(1),equivalence,$$$$(grep -ho 'Verdict: [A-Z-]*' build/$(1)/equivalence.log))
	rm -f build/$(1)/stamps/equivalence-* && touch $$@
endef

$(foreach level,$(PARTITIONS),$(eval $(call equivalence_rules,$(level))))

# The routed top against its RTL, the partitions as black boxes and scan held
# off, before its sign-off: the chains' order by clock leaf rewires the top
# after the placed netlist.
TOP_EQUIVALENCE = build/ofi_top/stamps/equivalence-$(call content_hash,tools/equivalence.sh,$(ofi_top_FINAL_HASH))
.PHONY: equivalence-ofi_top
equivalence-ofi_top: $(TOP_EQUIVALENCE)

$(TOP_EQUIVALENCE): export BLACKBOXES := $(ofi_top_BLACKBOXES)
$(TOP_EQUIVALENCE): export CLOCKS := clk pclk
$(TOP_EQUIVALENCE): $(ofi_top_FINAL)
	@echo "== equivalence of the routed ofi_top"
	$(call equivalence_run,build/ofi_top/equivalence,ofi_top,build/ofi_top/final.v,build/ofi_top/synth/hints,$(SS_LIBS) $(MEMORY_LIBS),$(ofi_top_RTL),$(ofi_top_PARAMETERS),build/ofi_top/equivalence.log)
	$(call record,ofi_top,equivalence,$$(grep -ho 'Verdict: [A-Z-]*' build/ofi_top/equivalence.log))
	rm -f build/ofi_top/stamps/equivalence-* && touch $@

# reference model and bench cases
model:
	python3 model/ofi_model.py selftest
	python3 model/gen_cases.py

# the top bench on RTL, once for each of its runs
SIM_BENCH := $(call json_list,designs/ofi_top.json,["bench"]["files"]) $(sort $(wildcard tb/macros/*.v))
SIM_FILES := $(ofi_top_RTL) $(SIM_BENCH)
SIM_TOP := $(or $(call json_list,designs/ofi_top.json,["bench"]["top"].split()),ofi_tb)
SIM_RUNS := $(shell python3 -c 'import json; [print(run.replace(" ", ",")) for run in json.load(open("designs/ofi_top.json"))["bench"]["plusargs"]]' 2>/dev/null)
SIM_OUT := build/sim

# Checks that rely on X are bound in by the four-state runs (sim and
# compare-ports) and stay out of the design description's bench, because the
# sign-off runs that bench in Verilator, which has two states. The activity
# run leaves them out too, as it counts the held words that the silicon gives.
SIM_CHECKS := tb/checks/ofi_sram_reads.sv

.PHONY: sim-negative
sim:
	@mkdir -p $(SIM_OUT)
	$(if $(SIM_CHECKS),for ram in $(basename $(notdir $(wildcard rtl/common/ofi_ram_*.sv))); do
	  grep -q "^bind $$ram " $(SIM_CHECKS) || { echo "FAIL sim: no read check is bound to $$ram"; exit 1; }
	done)
	printf '%s\n' $(SIM_FILES) $(SIM_CHECKS) > $(SIM_OUT)/files.f
	for run in $(SIM_RUNS); do
	  $(call simulation_run,$(SIM_OUT)/files.f,$(SIM_TOP),1,$$(echo $$run | tr , ' ') +period_ns=1.122,$(SIM_OUT)/$$run.log)
	  echo "$$run: $$(grep -h 'BENCH PASS\|FIGURE' $(SIM_OUT)/$$run.log | tr '\n' ' ')"
	done

# A copy of the RTL whose stitch takes SRAM read data a cycle late must fail.
# Its first run without the checks must pass, since the gated SRAM still holds
# the right word, so that the failure is the checks' own.
SIM_NEGATIVE := build/sim/negative
SIM_NEGATIVE_FILES = $(addprefix $(SIM_NEGATIVE)/src/,$(ofi_top_RTL)) $(SIM_BENCH)
sim-negative:
	@rm -rf $(SIM_NEGATIVE)
	mkdir -p $(SIM_NEGATIVE)/src
	cp --parents $(ofi_top_RTL) $(SIM_NEGATIVE)/src/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(SIM_NEGATIVE)/src < tests/cases/sim_stale_read.patch
	$(MAKE) --no-print-directory sim SIM_OUT=$(SIM_NEGATIVE)/unchecked SIM_FILES="$(SIM_NEGATIVE_FILES)" \
	  SIM_CHECKS= SIM_RUNS=$(firstword $(SIM_RUNS)) > $(SIM_NEGATIVE)/unchecked.log 2>&1 \
	  || { tail -5 $(SIM_NEGATIVE)/unchecked.log; echo "FAIL negative sim_stale_read: the copy fails even without the checks"; exit 1; }
	python3 scripts/negative.py tests/cases/sim_stale_read.json --log $(SIM_NEGATIVE)/sim.log -- \
	  $(MAKE) --no-print-directory sim SIM_OUT=$(SIM_NEGATIVE) SIM_FILES="$(SIM_NEGATIVE_FILES)"

# Each bench added for a surviving mutant passes on the RTL and fails on a copy
# that carries the mutant's edit from scripts/mutant_edits.py; the mutant and
# the failure expected stand in its case file.
BENCH_MUTANTS := $(basename $(notdir $(wildcard tests/cases/mutant_*.json)))
BENCH_MUTANTS_OUT := build/bench_mutants
case_field = python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(map(str, value)) if isinstance(value, list) else value)' $(1) $(2)

.PHONY: bench-mutants
bench-mutants:
	@rm -rf $(BENCH_MUTANTS_OUT)
	for case in $(BENCH_MUTANTS); do
	  json=tests/cases/$$case.json
	  out=$(BENCH_MUTANTS_OUT)/$$case
	  mkdir -p $$out
	  read -r draw level number <<< "$$($(call case_field,$$json,mutant))"
	  top=$$($(call case_field,$$json,top))
	  plusargs="$$($(call case_field,$$json,plusargs)) +period_ns=1.122"
	  printf '%s\n' $(ofi_top_RTL) $(filter-out tb/ofi_tb.sv,$(SIM_BENCH)) $$($(call case_field,$$json,files)) > $$out/rtl.f
	  $(call simulation_run,$$out/rtl.f,$$top,1,$$plusargs,$$out/rtl.log)
	  read -r unit frozen others < <(python3 scripts/mutant_edits.py $$level $$number $$out/mutated --draw $$draw) || exit 1
	  sed "s|^$$frozen\$$|$$out/mutated/$$(basename $$frozen)|" $$out/rtl.f > $$out/mutant.f
	  ! cmp -s $$out/rtl.f $$out/mutant.f || { echo "FAIL $$case: $$frozen is not in the bench's files"; exit 1; }
	  python3 scripts/negative.py $$json --log $$out/mutant.log -- $(MAKE) --no-print-directory bench-run \
	    BENCH_LIST=$$out/mutant.f BENCH_TOP=$$top BENCH_ARGS="$$plusargs" BENCH_LOG=$$out/mutant.sim.log || exit 1
	done

# one bench run on RTL, for the cases above
.PHONY: bench-run
bench-run:
	@$(call simulation_run,$(BENCH_LIST),$(BENCH_TOP),1,$(BENCH_ARGS),$(BENCH_LOG))

# Slice mutant 94 is proved equal to the RTL at the lanes by induction, with
# an invariant that the proof checks too. The same proof of a change that the
# lanes' ports show must end without a proof. One thread, about a minute each.
MUTANT_PROOFS_OUT := build/mutant_proofs

.PHONY: mutant-proofs mutant-proofs-negative
mutant-proofs:
	@rm -rf $(MUTANT_PROOFS_OUT)/ofi_slice_94
	python3 scripts/mutant_miter.py ofi_slice 94 $(MUTANT_PROOFS_OUT)/ofi_slice_94

mutant-proofs-negative:
	@rm -rf $(MUTANT_PROOFS_OUT)/negative
	python3 scripts/negative.py tests/cases/proof_divider_phase.json --log $(MUTANT_PROOFS_OUT)/negative.log -- \
	  python3 scripts/mutant_miter.py ofi_slice 94 $(MUTANT_PROOFS_OUT)/negative --case tests/cases/proof_divider_phase.json

# Register and SRAM activity over the bench's workload run. A second top dumps
# the registers of the synthesized netlists, and the trace goes through a pipe
# to the report, so it never lands on disk.
ACTIVITY := build/activity
ACTIVITY_NETLISTS := $(foreach level,$(LEVELS),--netlist $(level)=build/$(level)/synth.v)
ACTIVITY_SCOPE := $(firstword $(SIM_TOP)).dut
ACTIVITY_RUN := $(subst $(comma), ,$(filter +test=workload%,$(SIM_RUNS))) +period_ns=1.122
ACTIVITY_CASES := activity_garbled activity_sram_missing activity_no_clock

# its simulator call stays out of tools.mk, which every synthesis stamp hashes
include tools/activity.mk

.PHONY: activity activity-negative gating gating-negative
activity: $(ofi_slice_SYNTH) $(ofi_stitch_SYNTH) $(ofi_top_SYNTH)
	@mkdir -p $(ACTIVITY)
	python3 scripts/activity.py dump $(ACTIVITY_NETLISTS) --scope $(ACTIVITY_SCOPE) --out $(ACTIVITY)/ofi_dump.sv
	printf '%s\n' $(SIM_FILES) $(ACTIVITY)/ofi_dump.sv > $(ACTIVITY)/files.f
	rm -f $(ACTIVITY)/trace.vcd
	mkfifo $(ACTIVITY)/trace.vcd
	python3 scripts/activity.py report --trace $(ACTIVITY)/trace.vcd $(ACTIVITY_NETLISTS) --scope $(ACTIVITY_SCOPE) --out $(ACTIVITY) &
	reader=$$!
	# the report waits on the pipe until the simulator opens it, so it is ended if the simulator fails
	trap 'kill $$reader 2> /dev/null || true' EXIT
	$(call activity_run,$(ACTIVITY)/files.f,$(SIM_TOP) ofi_dump,1,$(ACTIVITY_RUN) +dump=$(ACTIVITY)/trace.vcd,$(ACTIVITY)/sim.log)
	wait $$reader
	rm -f $(ACTIVITY)/trace.vcd

# the report on broken traces: each must fail and say why
activity-negative:
	@failed=0
	for case in $(ACTIVITY_CASES); do
	  python3 scripts/negative.py tests/cases/$$case.json --log $(ACTIVITY)/negative/$$case.log -- \
	    python3 scripts/activity.py report --trace tests/cases/$$case.vcd $(ACTIVITY_NETLISTS) \
	    --scope $(ACTIVITY_SCOPE) --out $(ACTIVITY)/negative/$$case || failed=$$((failed + 1))
	done
	test $$failed -eq 0

# flip-flops behind a clock gate, per unit and level, in the synthesized
# netlists (GATING_STAGE=final for the routed ones), optionally against a list
# of units and registers that must be gated
GATING_STAGE ?= synth
GATING_EXPECT ?=
gating: $(if $(filter synth,$(GATING_STAGE)),$(ofi_slice_SYNTH) $(ofi_stitch_SYNTH) $(ofi_top_SYNTH))
	@python3 scripts/gating_share.py $(foreach level,$(LEVELS),build/$(level)/$(GATING_STAGE).v) \
	  $(if $(GATING_EXPECT),--expect $(GATING_EXPECT)) --out build/gating/$(GATING_STAGE).tsv

gating-negative:
	@python3 scripts/negative.py tests/cases/gating_untraced.json --log build/gating/negative/gating_untraced.log -- \
	  python3 scripts/gating_share.py tests/cases/gating_untraced.v

# the top strip's utilization: standard cells over the rows north of the
# upper slices, taps, fill and decap left out
STRIP_LEFS := $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ofi_top_IMAGE_LEFS)
STRIP_DEF ?= build/ofi_top/final.def

.PHONY: strip strip-negative
strip:
	@python3 scripts/strip_utilization.py $(STRIP_DEF) $(addprefix --lef ,$(STRIP_LEFS))

strip-negative:
	@python3 scripts/negative.py tests/cases/strip_no_slices.json --log build/strip/negative/strip_no_slices.log -- \
	  python3 scripts/strip_utilization.py tests/cases/floorplan_slice.def $(addprefix --lef ,$(filter $(KIT)/%,$(STRIP_LEFS)))

# the routed top with its link repeaters (red) and hold buffers (blue), the
# partitions' views taken from the build folder that holds the DEF
PYTHON_EXE ?= python3
BUFFER_PICTURE_DEF ?= build/ofi_top/final.def
BUFFER_PICTURE_PNG ?= build/ofi_top/buffers.png
buffer_picture_build = $(patsubst %/ofi_top/,%,$(dir $(BUFFER_PICTURE_DEF)))
BUFFER_PICTURE_LEFS ?= $(LEFS) $(foreach partition,$(PARTITIONS),$(buffer_picture_build)/$(partition)/views/$(partition).lef)
buffer_picture = QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/buffer_picture.py

.PHONY: buffer-picture buffer-picture-negative
buffer-picture:
	@$(buffer_picture) $(BUFFER_PICTURE_DEF) $(addprefix --lef ,$(BUFFER_PICTURE_LEFS)) --png $(BUFFER_PICTURE_PNG)

buffer-picture-negative:
	@python3 scripts/negative.py tests/cases/buffer_picture_slice.json --log build/buffer_picture/negative/buffer_picture_slice.log -- \
	  env $(buffer_picture) tests/cases/floorplan_slice.def $(addprefix --lef ,$(LEFS)) --png build/buffer_picture/negative/slice.png

# each routed level with its spare cells (red), the top also with its signal
# wires, into doc/images/LEVEL_spares.png; the pictures are committed
SPARE_PICTURE_LEFS = $(LEFS) $(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition).lef)
spare_picture = QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/spare_picture.py

.PHONY: spare-pictures spare-picture-negative
spare-pictures:
	@for level in $(LEVELS); do \
	  $(spare_picture) build/$$level/final.def $(addprefix --lef ,$(SPARE_PICTURE_LEFS)) \
	    $$([ $$level = ofi_top ] && echo --wires) --png doc/images/$${level}_spares.png || exit 1; \
	done

# each level after its metal-only ECO, the taken spares marked larger in blue,
# into doc/images/LEVEL_eco_spares.png
.PHONY: eco-pictures
eco-pictures: eco-levels
	@for level in $(ECO_LEVELS); do \
	  $(spare_picture) $(ECO_LEVEL_DIR)/$$level/final.def $(addprefix --lef ,$(LEFS)) \
	    $(foreach partition,$(PARTITIONS),--lef $(ECO_LEVEL_DIR)/$(partition)/views/$(partition).lef) \
	    $$([ $$level = ofi_top ] && echo --wires) --used $(ECO_LEVEL_DIR)/$$level/spares_used.txt \
	    --png doc/images/$${level}_eco_spares.png || exit 1; \
	done

spare-picture-negative:
	@python3 scripts/negative.py tests/cases/spare_picture_none.json --log build/spare_picture/negative/spare_picture_none.log -- \
	  env $(spare_picture) tests/cases/floorplan_slice.def $(addprefix --lef ,$(LEFS)) --png build/spare_picture/negative/slice.png

# The working tree's RTL against a reference revision's, port by port at every
# rising clock edge of every unit below the bench's DUT, over every bench run.
# It stands in where the equivalence checker leaves a unit undecided. The
# default reference is the RTL of release 1.1, folded into the sources.
COMPARE_REFERENCE := aa1e49aab48f2ccb4237321e116182a3af6f2d0d
REFERENCE ?= $(COMPARE_REFERENCE)
COMPARE := build/compare
COMPARE_JOBS ?= 3
COMPARE_OPTIONS ?=
compare_ports = python3 scripts/compare_ports.py --design designs/ofi_top.json --models $(sort $(wildcard tb/macros/*.v)) \
  --checks $(SIM_CHECKS) \
  --plusarg +period_ns=1.122 --simulator "$(COMPARE_SIMULATOR)" --jobs $(COMPARE_JOBS) $(COMPARE_OPTIONS)

.PHONY: compare-ports compare-ports-negative
compare-ports:
	@rm -rf $(COMPARE)/reference $(COMPARE)/result
	mkdir -p $(COMPARE)/reference
	git archive $(REFERENCE) rtl designs | tar -x -C $(COMPARE)/reference
	$(compare_ports) --reference $(COMPARE)/reference --reference-name $(REFERENCE) --working . --out $(COMPARE)/result

# a copy of the working tree's RTL with one reset value changed must differ
compare-ports-negative:
	@rm -rf $(COMPARE)/patched $(COMPARE)/negative
	mkdir -p $(COMPARE)/patched
	cp --parents $(ofi_top_RTL) designs/ofi_top.json $(COMPARE)/patched/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(COMPARE)/patched < tests/cases/compare_skid_reset.patch
	python3 scripts/negative.py tests/cases/compare_skid_reset.json --log $(COMPARE)/negative/compare.log -- \
	  $(compare_ports) --reference . --reference-name "working tree" --working $(COMPARE)/patched \
	  --working-name "patched copy" --out $(COMPARE)/negative

# Every unit whose RTL differs from a reference revision's (release 1.1's by
# default), proved equal at its ports with the equivalence checker, from reset
# and with scan_en at 0. An undecided unit fails the target unless
# designs/release_traces.txt names it with a reason, which leaves it to
# compare-ports. Two proofs run side by side on two threads each.
RELEASE_REFERENCE ?= aa1e49a
RELEASE_EQUIVALENCE := build/release_equivalence
RELEASE_TRACES ?= designs/release_traces.txt
RELEASE_BUDGET_S ?= 600
RELEASE_JOBS ?= 2
include tools/release.mk
release_equivalence = python3 scripts/release_equivalence.py --prover "$(RELEASE_PROVER)" \
  --models $(sort $(wildcard tb/macros/*.v)) --traces $(RELEASE_TRACES) --jobs $(RELEASE_JOBS) --threads 2 \
  --budget $(RELEASE_BUDGET_S)

.PHONY: equivalence-release equivalence-release-negative
equivalence-release:
	@rm -rf $(RELEASE_EQUIVALENCE)
	mkdir -p $(RELEASE_EQUIVALENCE)/reference
	git archive $(RELEASE_REFERENCE) rtl | tar -x -C $(RELEASE_EQUIVALENCE)/reference
	$(release_equivalence) --reference $(RELEASE_EQUIVALENCE)/reference --reference-name $(RELEASE_REFERENCE) \
	  --working . --out $(RELEASE_EQUIVALENCE)

# a copy of the drain whose ring gates open on the wrong condition must be
# found different from the reference
RELEASE_NEGATIVE := build/release_equivalence_negative
equivalence-release-negative:
	@rm -rf $(RELEASE_NEGATIVE)
	mkdir -p $(RELEASE_NEGATIVE)/reference $(RELEASE_NEGATIVE)/patched
	git archive $(RELEASE_REFERENCE) rtl | tar -x -C $(RELEASE_NEGATIVE)/reference
	cp -r rtl $(RELEASE_NEGATIVE)/patched/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(RELEASE_NEGATIVE)/patched < tests/cases/release_drain_gate.patch
	python3 scripts/negative.py tests/cases/release_drain_gate.json --log $(RELEASE_NEGATIVE)/release.log -- \
	  $(release_equivalence) --reference $(RELEASE_NEGATIVE)/reference --reference-name $(RELEASE_REFERENCE) \
	  --working $(RELEASE_NEGATIVE)/patched --working-name "patched copy" --units ofi_drain --out $(RELEASE_NEGATIVE)/result

# Power of each level by SRAM, clock tree, register clock pins, other
# sequential and combinational cells, from the sign-off's workload power run,
# and of the whole block. POWER_LEVELS can name fewer levels, a partition
# ahead of the top.
SIGNOFF_DIR ?= build/signoff
POWER_LEVELS ?= $(LEVELS)
POWER_OUT ?= build/power
POWER_TIMER ?= openroad -no_splash -no_init -threads $(THREADS) -exit

.PHONY: power-breakdown power-breakdown-negative
power-breakdown:
	@python3 scripts/power_breakdown.py --signoff-dir $(SIGNOFF_DIR) --levels $(POWER_LEVELS) \
	  $(addprefix --liberty ,$(SS_LIBS)) --timer '$(POWER_TIMER)' --out $(POWER_OUT)

power-breakdown-negative:
	@python3 scripts/negative.py tests/cases/power_truncated.json --log $(POWER_OUT)/negative/power_truncated.log -- \
	  python3 scripts/power_breakdown.py --signoff-dir tests/cases/power_truncated --levels ofi_slice \
	  $(addprefix --liberty ,$(SS_LIBS)) --out $(POWER_OUT)/negative/power_truncated

# the CI sequence: every step runs, and the last line counts them
# threads of each design check in make ci, where all run side by side
CI_SIGNOFF_JOBS ?= 2
SIGNOFF_EARLY_ofi_slice = build/ofi_slice/placed.def
SIGNOFF_EARLY_ofi_stitch = build/ofi_stitch/synth.v
SIGNOFF_EARLY_ofi_top = build/ofi_top/synth.v

ci:
	@mkdir -p build/ci
	rm -f build/ci/*.result
	step() {
	  local name=$$1
	  shift
	  local start=$$(date +%s)
	  local verdict=PASS
	  "$$@" > build/ci/$$name.log 2>&1 || verdict=FAIL
	  echo "$$verdict $$name, $$(( $$(date +%s) - start )) s$$([ $$verdict = PASS ] || echo " (build/ci/$$name.log)")" \
	    | tee build/ci/$$name.result
	}
	$(if $(ECO_LEVELS),step eco-sources $(MAKE) --no-print-directory eco-sources)
	# the sign-off command's design checks of every level, the ECO's too, run
	# side by side with the other steps, since each is mostly one simulator
	for level in $(LEVELS) $(addsuffix _eco,$(ECO_LEVELS)); do
	  step design-$$level signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants \
	    -j $(CI_SIGNOFF_JOBS) --out build/signoff/ci_$$level &
	done
	step sim $(MAKE) --no-print-directory sim sim-negative
	step bench-mutants $(MAKE) --no-print-directory bench-mutants
	step place-ofi_slice $(MAKE) --no-print-directory place-ofi_slice
	step equivalence-ofi_slice $(MAKE) --no-print-directory equivalence-ofi_slice
	step synth-ofi_stitch $(MAKE) --no-print-directory synth-ofi_stitch
	step synth-ofi_top $(MAKE) --no-print-directory synth-ofi_top
	step early-ofi_slice signoff run signoff/ofi_slice.toml --early $(SIGNOFF_EARLY_ofi_slice) --out build/signoff/ci_early_ofi_slice
	step early-ofi_stitch signoff run signoff/ofi_stitch.toml --early $(SIGNOFF_EARLY_ofi_stitch) --out build/signoff/ci_early_ofi_stitch
	step early-ofi_top signoff run signoff/ofi_top.toml --early $(SIGNOFF_EARLY_ofi_top) --out build/signoff/ci_early_ofi_top
	for level in $(ECO_LEVELS); do
	  step synth-$${level}_eco $(MAKE) --no-print-directory synth-$${level}_eco
	  step early-$${level}_eco signoff run signoff/$${level}_eco.toml --early build/$${level}_eco/synth.v --out build/signoff/ci_early_$${level}_eco
	done
	step floorplan-ofi_slice python3 scripts/check_floorplan.py build/ofi_slice/placed.def \
	  --settings flow/ofi_slice/config.mk --stage place
	wait
	for level in $(LEVELS) $(addsuffix _eco,$(ECO_LEVELS)); do
	  test -s build/ci/design-$$level.result || echo "FAIL design-$$level, no result" | tee build/ci/design-$$level.result
	done
	passed=$$(cat build/ci/*.result | grep -c '^PASS' || true)
	failed=$$(cat build/ci/*.result | grep -c '^FAIL' || true)
	echo "$$passed passed, $$failed failed"
	test $$failed -eq 0

# every level from its netlist to GDS, then sign-off of each in turn and the
# project's own checks
-include tools/checks.mk

# The partitions' drop is fed at the top's grid contacts, so their feed points
# are written again from the top's layout first; a change to them is shown.
SIGNOFF_FULL_JOBS ?= 12
# a release run gives SIGNOFF_MODE=--release, after a run that records the figures
SIGNOFF_MODE ?= --record
signoff: final-ofi_slice views-ofi_slice final-ofi_stitch views-ofi_stitch final-ofi_top $(foreach level,$(ECO_LEVELS),final-$(level)_eco)
	@failed=0
	$(MAKE) --no-print-directory sources
	$(MAKE) --no-print-directory equivalence-ofi_top || failed=$$((failed + 1))
	git diff --quiet -- signoff/ofi_slice.sources.toml signoff/ofi_stitch.sources.toml \
	  || echo "NOTE the partitions' feed points differ from the committed ones; sign-off reads the new ones"
	for level in $(LEVELS); do
	  echo "== sign-off of $$level"
	  signoff run signoff/$$level.toml -j $(SIGNOFF_FULL_JOBS) $(SIGNOFF_MODE) --out build/signoff/$$level || failed=$$((failed + 1))
	done
	$(if $(wildcard tools/checks.mk),$(MAKE) --no-print-directory checks || failed=$$((failed + 1)),echo "no project checks: tools/checks.mk is missing"; failed=$$((failed + 1)))
	$(MAKE) --no-print-directory cones-eco-negative || failed=$$((failed + 1))
	for level in $(ECO_LEVELS); do
	  echo "== sign-off of $${level}_eco"
	  $(MAKE) --no-print-directory $$([ $$level = ofi_top ] && echo equivalence-$${level}_eco || echo views-$${level}_eco) || failed=$$((failed + 1))
	  signoff run signoff/$${level}_eco.toml -j $(SIGNOFF_FULL_JOBS) $(SIGNOFF_MODE) --out build/signoff/$${level}_eco || failed=$$((failed + 1))
	done
	$(if $(ECO_LEVELS),$(MAKE) --no-print-directory checks-eco || failed=$$((failed + 1)))
	test $$failed -eq 0

# the partitions' IR feed points, from the top's grid contacts
sources: build/ofi_top/partition_contacts.txt
	python3 scripts/contact_sources.py $< u_slice0 signoff/ofi_slice.sources.toml
	python3 scripts/contact_sources.py $< u_stitch signoff/ofi_stitch.sources.toml

# hand-off kit of one revision: every level's views, netlist, parasitics and
# constraints, the flat timing and budget reports, and MANIFEST
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS ?= 2
HANDOFF_RUN ?=
HANDOFF_CORNERS := slow typical fast
HANDOFF_MAKEFILE := $(firstword $(MAKEFILE_LIST))
HANDOFF_FLAT_REPORTS := flat_summary.txt $(foreach mode,func shift,$(foreach corner,SS FF,flat_$(mode)_$(corner).rpt))

# the top's layout: the flow's by default, the ECO's for make handoff-eco
HANDOFF_TOP_BUILD ?= build/ofi_top
HANDOFF_TOP_RESULTS ?= $(call results,ofi_top)
HANDOFF_TOP_STAMP ?= $(ofi_top_FINAL)
HANDOFF_CHECKS_FROM ?= build
HANDOFF_NOTE ?=
# the slice's layout: the flow's by default, the ECO's for make handoff-eco
HANDOFF_SLICE_BUILD ?= build/ofi_slice
HANDOFF_SLICE_FINAL ?= $(ofi_slice_FINAL)
HANDOFF_SLICE_VIEWS ?= $(ofi_slice_VIEWS)

# each stamp with the outputs that it covers
HANDOFF_STAMPS := $(HANDOFF_SLICE_FINAL) $(HANDOFF_SLICE_VIEWS) $(ofi_stitch_FINAL) $(ofi_stitch_VIEWS) $(HANDOFF_TOP_STAMP)
HANDOFF_SOURCES := \
  --stamp $(HANDOFF_SLICE_FINAL) $(addprefix $(HANDOFF_SLICE_BUILD)/final.,gds v spef) \
  --stamp $(HANDOFF_SLICE_VIEWS) $(HANDOFF_SLICE_BUILD)/views/ofi_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_BUILD)/views/ofi_slice_$(corner).lib) \
  --stamp $(ofi_stitch_FINAL) $(addprefix build/ofi_stitch/final.,gds v spef) \
  --stamp $(ofi_stitch_VIEWS) build/ofi_stitch/views/ofi_stitch.lef $(foreach corner,$(HANDOFF_CORNERS),build/ofi_stitch/views/ofi_stitch_$(corner).lib) \
  --stamp $(HANDOFF_TOP_STAMP) $(addprefix $(HANDOFF_TOP_BUILD)/final.,gds v spef) $(addprefix $(HANDOFF_TOP_RESULTS)/,6_final.odb 6_final.spef 1_2_yosys.sdc)

# the top's views from a folder that holds its 6_final database, parasitics and
# layout constraints (the flow's own by default)
HANDOFF_TOP_FROM ?= $(CURDIR)/$(call results,ofi_top)
HANDOFF_TOP_TO ?= $(CURDIR)/$(HANDOFF)/ofi_top
HANDOFF_TOP_WORK ?= $(CURDIR)/$(HANDOFF_WORK)/ofi_top
HANDOFF_PARTITION_BUILD ?=

.PHONY: handoff handoff-check handoff-negative handoff-top-views

handoff-check:
	@python3 scripts/handoff.py check --make "$(MAKE) -f $(HANDOFF_MAKEFILE)" $(HANDOFF_SOURCES)

# the check on stamps that no layout was built with (those of another thread
# count), and the corner check on a slow view named fast, once the top's views exist
handoff-negative:
	@python3 scripts/negative.py tests/cases/handoff_stale.json --log $(HANDOFF_WORK)/negative/handoff_stale.log -- \
	  $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-check THREADS=$$(( $(THREADS) + 1 ))
	negative=$(HANDOFF_WORK)/negative/handoff_views
	rm -rf $$negative
	mkdir -p $$negative
	cp $(HANDOFF_TOP_TO)/ofi_top.lef $(HANDOFF_TOP_TO)/ofi_top_slow.lib $(HANDOFF_TOP_TO)/ofi_top_typical.lib $$negative/
	sed 's/ofi_top_slow/ofi_top_fast/' $(HANDOFF_TOP_TO)/ofi_top_slow.lib > $$negative/ofi_top_fast.lib
	python3 scripts/negative.py tests/cases/handoff_views.json --log $$negative.log -- \
	  python3 scripts/handoff.py views --design ofi_top --dir $$negative $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner))

# one corner a session, from the constraints without driving cells, with the
# partitions' views of that corner linked as in the top's layout
handoff-top-views:
	@echo "== views of ofi_top"
	results=$(HANDOFF_TOP_WORK)/results/asap7/ofi_top/base
	rm -rf $(HANDOFF_TOP_WORK)
	mkdir -p $$results $(HANDOFF_TOP_TO)
	ln -s $(HANDOFF_TOP_FROM)/6_final.odb $(HANDOFF_TOP_FROM)/6_final.spef $$results/
	sed '/set_driving_cell/d' $(HANDOFF_TOP_FROM)/1_2_yosys.sdc > $$results/views.sdc
	for corner in $(HANDOFF_CORNERS); do
	  ABSTRACT_SDC=views.sdc ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(HANDOFF_TOP_TO) \
	    $(call ORFS,ofi_top) NUM_CORES=$(HANDOFF_THREADS) WORK_HOME=$(HANDOFF_TOP_WORK) \
	    $(if $(HANDOFF_PARTITION_BUILD),PARTITION_BUILD="$(HANDOFF_PARTITION_BUILD)") \
	    CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    > $(HANDOFF_TOP_WORK)/views_$$corner.log 2>&1 || { tail -20 $(HANDOFF_TOP_WORK)/views_$$corner.log; exit 1; }
	done
	python3 scripts/handoff.py views --design ofi_top --dir $(HANDOFF_TOP_TO) $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner))

# The budget report is taken with its verdict, which MANIFEST records, and only
# its absence stops the hand-off.
handoff:
	@echo "== hand-off of $$(git rev-parse --short HEAD)"
	sub="$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE)"
	$$sub handoff-check
	revision=$$(git rev-parse HEAD)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK)
	$$sub handoff-top-views HANDOFF_TOP_FROM=$(CURDIR)/$(HANDOFF_TOP_RESULTS) HANDOFF_TOP_TO=$(CURDIR)/$(HANDOFF)/ofi_top \
	  HANDOFF_TOP_WORK=$(CURDIR)/$(HANDOFF_WORK)/ofi_top HANDOFF_PARTITION_BUILD="$(HANDOFF_PARTITION_BUILD)"
	$$sub handoff-negative HANDOFF_TOP_TO=$(CURDIR)/$(HANDOFF)/ofi_top

	echo "== views, netlists, parasitics and constraints"
	for level in $(LEVELS); do
	  mkdir -p $(HANDOFF)/$$level
	  from=build/$$level
	  if [ $$level = ofi_top ]; then from=$(HANDOFF_TOP_BUILD); fi
	  if [ $$level = ofi_slice ]; then from=$(HANDOFF_SLICE_BUILD); fi
	  cp $$from/final.gds $(HANDOFF)/$$level/$$level.gds
	  cp $$from/final.v $(HANDOFF)/$$level/$$level.v
	  cp $$from/final.spef $(HANDOFF)/$$level/$$level.spef
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/
	done
	for level in $(PARTITIONS); do
	  from=build/$$level
	  if [ $$level = ofi_slice ]; then from=$(HANDOFF_SLICE_BUILD); fi
	  cp $$from/views/$$level.lef $(foreach corner,$(HANDOFF_CORNERS),$$from/views/$${level}_$(corner).lib) $(HANDOFF)/$$level/
	done

	echo "== flat timing and port budgets"
	mkdir -p $(HANDOFF)/timing
	$$sub check-flat CHECKS_FROM=$(HANDOFF_CHECKS_FROM) CHECKS_OUT=$(HANDOFF_WORK)/checks > $(HANDOFF_WORK)/check-flat.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/check-flat.log; echo "FAIL handoff: flat timing failed or could not run (log $(HANDOFF_WORK)/check-flat.log)"; exit 1; }
	grep -E '^(PASS|FAIL) ' $(HANDOFF_WORK)/check-flat.log | tail -1
	cp $(addprefix $(HANDOFF_WORK)/checks/,$(HANDOFF_FLAT_REPORTS)) $(HANDOFF)/timing/
	budgets=0
	$$sub check-budgets CHECKS_FROM=$(HANDOFF_CHECKS_FROM) CHECKS_OUT=$(HANDOFF_WORK)/checks > $(HANDOFF_WORK)/check-budgets.log 2>&1 || budgets=$$?
	test -s $(HANDOFF_WORK)/checks/budget_report.txt \
	  || { tail -5 $(HANDOFF_WORK)/check-budgets.log; echo "FAIL handoff: make check-budgets wrote no budget_report.txt (log $(HANDOFF_WORK)/check-budgets.log)"; exit 1; }
	cp $(HANDOFF_WORK)/checks/budget_report.txt $(HANDOFF)/timing/
	budget_verdict="$$(grep -hE '^(PASS|FAIL) ' $(HANDOFF_WORK)/check-budgets.log | tail -1 || true)"

	echo "== file list"
	$$sub handoff-check
	python3 scripts/handoff.py manifest --dir $(HANDOFF) --exclude work --revision $$revision --run "$(HANDOFF_RUN)" \
	  $(foreach stamp,$(HANDOFF_STAMPS),--stamp $(stamp)) $(if $(HANDOFF_NOTE),--note "$(HANDOFF_NOTE)") \
	  --note "Each level's SPEF is the one extraction of its layout. The kit has a single set of extraction rules, without corner names, so the one SPEF serves every timing corner." \
	  --note "ofi_top.v instantiates ofi_slice (u_slice0 to u_slice3) and ofi_stitch (u_stitch), whose netlists, views and parasitics are in their own folders." \
	  --note "The top's Liberty leaves out the exceptions that end on pins, among them the resets' maximum delay and cut hold paths into their synchronisers, so it times rst_n and presetn as plain inputs." \
	  --note "Flat timing covers SS and FF in both modes. No flat run is made at the typical corner." \
	  --note "make check-budgets ended with status $$budgets and printed $${budget_verdict:-no verdict line}"
