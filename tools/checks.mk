# the project's own checks, beside sign-off: scan shift and reset in poppy,
# flat and level timing in laypnr, and the layout targets

CHECKS_FROM ?= build
CHECKS_OUT ?= build/checks
CHECK_MAKEFILE := $(firstword $(MAKEFILE_LIST))

CHECK_SIMULATOR ?= bash tools/gate_sim.sh
CHECK_TIMER ?= $(or $(LAYPNR),laypnr) -threads 2 -no_splash -exit

# both corners' cells in three flavours, and the memories' one view
CHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
check_libs = $(foreach vt,LVT RVT SLVT, \
  $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach memory,fakeram_256x128 fakeram7_256x32 fakeram7_256x34 fakeram7_128x64,$(CHECK_LIB_DIR)/$(memory).lib)
export CHECK_LIBS_SS = $(strip $(call check_libs,SS))
export CHECK_LIBS_FF = $(strip $(call check_libs,FF))

# the flow's routed outputs; the kit has one set of extraction rules, so one
# SPEF serves both corners
check_netlist = $(CHECKS_FROM)/$(1)/final.v
check_chains = $(CHECKS_FROM)/$(1)/scan_chains.txt
check_def = $(CHECKS_FROM)/$(1)/final.def
check_spef = $(CHECKS_FROM)/$(1)/final.spef
check_levels := ofi_slice ofi_stitch ofi_top
check_partitions := ofi_slice ofi_stitch
check_netlists = $(foreach level,$(check_levels),--netlist $(level)=$(call check_netlist,$(level)))
check_spefs = $(foreach level,$(check_levels),$(foreach corner,SS FF,--spef $(level):$(corner)=$(call check_spef,$(level),$(corner))))
check_top_partitions = $(foreach level,$(check_partitions),--partition $(call check_netlist,$(level)))

.PHONY: checks check-scan check-reset check-flat check-targets check-budgets check-spares \
  check-scan-negative check-reset-negative check-flat-negative check-targets-negative check-budgets-negative \
  check-spares-negative

# every check and every negative test; each prints its verdict last
CHECK_TARGETS := check-scan check-scan-negative check-reset check-reset-negative check-flat check-flat-negative \
  check-targets check-targets-negative check-budgets check-budgets-negative check-spares check-spares-negative

checks:
	@mkdir -p $(CHECKS_OUT); passed=0; failed=0; \
	for target in $(CHECK_TARGETS); do \
	  if $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) $$target > $(CHECKS_OUT)/$$target.log 2>&1; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	  verdict=$$(grep -E "^(PASS|FAIL) " $(CHECKS_OUT)/$$target.log | tail -1 || true); \
	  echo "$$target: $${verdict:-FAIL no verdict (log $(CHECKS_OUT)/$$target.log)}"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# a pattern through every chain of every level at 100 MHz
check-scan:
	@missed=""; \
	for level in $(check_partitions); do \
	  python3 scripts/scan_shift.py --level $$level --netlist $(CHECKS_FROM)/$$level/final.v \
	    --chains $(CHECKS_FROM)/$$level/scan_chains.txt --simulator "$(CHECK_SIMULATOR)" --out $(CHECKS_OUT)/scan_$$level || missed="$$missed $$level"; \
	done; \
	python3 scripts/scan_shift.py --level ofi_top --netlist $(call check_netlist,ofi_top) --chains $(call check_chains,ofi_top) \
	  $(check_top_partitions) --simulator "$(CHECK_SIMULATOR)" --out $(CHECKS_OUT)/scan_ofi_top || missed="$$missed ofi_top"; \
	if [ -z "$$missed" ]; then echo "PASS scan: every chain of every level shifts"; else echo "FAIL scan: not every chain shifts, or the check could not run, in$$missed"; exit 1; fi

check-scan-negative:
	@python3 scripts/netlist_fault.py tests/cases/scan_cut_link.json --netlist $(call check_netlist,ofi_slice) \
	  --chains $(call check_chains,ofi_slice) --out $(CHECKS_OUT)/negative/scan_cut_link.v \
	  || { echo "FAIL negative scan_cut_link: cannot write the faulty netlist"; exit 1; }; \
	python3 scripts/negative.py tests/cases/scan_cut_link.json --log $(CHECKS_OUT)/negative/scan_cut_link.log -- \
	  python3 scripts/scan_shift.py --level ofi_slice --netlist $(CHECKS_OUT)/negative/scan_cut_link.v \
	  --chains $(call check_chains,ofi_slice) --simulator "$(CHECK_SIMULATOR)" --out $(CHECKS_OUT)/negative/scan_cut_link

# the top with its partitions from all-X through both resets
check-reset:
	@python3 scripts/reset_check.py --level ofi_top --netlist $(call check_netlist,ofi_top) \
	  $(foreach level,$(check_partitions),--partition $(call check_netlist,$(level))) \
	  --simulator "$(CHECK_SIMULATOR)" --out $(CHECKS_OUT)/reset_ofi_top

check-reset-negative:
	@python3 scripts/netlist_fault.py tests/cases/reset_dropped.json --netlist $(call check_netlist,ofi_top) \
	  --out $(CHECKS_OUT)/negative/reset_dropped.v \
	  || { echo "FAIL negative reset_dropped: cannot write the faulty netlist"; exit 1; }; \
	python3 scripts/negative.py tests/cases/reset_dropped.json --log $(CHECKS_OUT)/negative/reset_dropped.log -- \
	  python3 scripts/reset_check.py --level ofi_top --netlist $(CHECKS_OUT)/negative/reset_dropped.v \
	  $(foreach level,$(check_partitions),--partition $(call check_netlist,$(level))) \
	  --simulator "$(CHECK_SIMULATOR)" --out $(CHECKS_OUT)/negative/reset_dropped

# the top with each partition's netlist and parasitics linked in, both modes, both corners
check-flat:
	@python3 scripts/flat_timing.py --timer "$(CHECK_TIMER)" $(check_netlists) $(check_spefs) \
	  --sdc func=constraints/ofi_top.func.sdc --sdc shift=constraints/ofi_top.shift.sdc --timed-from shift=scan_en \
	  --memory-sdc constraints/ofi_slice.func.sdc --memory-sdc constraints/ofi_stitch.func.sdc --out $(CHECKS_OUT)

check-flat-negative:
	@python3 scripts/negative.py tests/cases/flat_tight.json --log $(CHECKS_OUT)/negative/flat_tight.log -- \
	  python3 scripts/flat_timing.py --timer "$(CHECK_TIMER)" $(check_netlists) $(check_spefs) \
	  --sdc func=tests/cases/flat_tight.sdc --corners SS \
	  --memory-sdc constraints/ofi_slice.func.sdc --memory-sdc constraints/ofi_stitch.func.sdc --out $(CHECKS_OUT)/negative/flat_tight
	python3 scripts/negative.py tests/cases/flat_scan_held.json --log $(CHECKS_OUT)/negative/flat_scan_held.log -- \
	  python3 scripts/flat_timing.py --timer "$(CHECK_TIMER)" $(check_netlists) $(check_spefs) \
	  --sdc shift=tests/cases/flat_scan_held.sdc --timed-from shift=scan_en --corners SS \
	  --memory-sdc constraints/ofi_slice.func.sdc --memory-sdc constraints/ofi_stitch.func.sdc --out $(CHECKS_OUT)/negative/flat_scan_held

# utilization, channels, SLVT share, pins, macro orientation, dispatch, sweep loop and clock insertion
check-targets:
	@python3 scripts/check_targets.py $(foreach level,$(check_levels),--def $(level)=$(call check_def,$(level))) \
	  $(foreach level,$(check_partitions),--lef $(CHECKS_FROM)/$(level)/views/$(level).lef) \
	  --timer "$(CHECK_TIMER)" $(check_netlists) $(check_spefs) \
	  $(foreach level,$(check_levels),--sdc $(level)=constraints/$(level).func.sdc) --out $(CHECKS_OUT)

check-targets-negative:
	@python3 scripts/negative.py tests/cases/targets_top.json --log $(CHECKS_OUT)/negative/targets_top.log -- \
	  python3 scripts/check_targets.py --def ofi_top=tests/cases/targets_top.def --lef tests/cases/targets_top.lef \
	  --out $(CHECKS_OUT)/negative/targets_top

# every level's spare cells against its plan: count, mix, ties and reach
check_spare_lefs = $(LEFS) $(foreach level,$(check_partitions),$(CHECKS_FROM)/$(level)/views/$(level).lef)
# A level after a metal-only ECO lists the spares that it took, and its ECO
# configuration gives how many its plan takes.
check_spares_used = $$(if [ -f $(CHECKS_FROM)/$$level/spares_used.txt ]; then \
  echo --used $(CHECKS_FROM)/$$level/spares_used.txt --used-count \
  $$(python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["vars"]["spares_used"])' signoff/$${level}_eco.toml); fi)
check-spares:
	@missed=""; \
	for level in $(check_levels); do \
	  python3 scripts/spare_report.py --level $$level --def $(call check_def,$$level) --plan flow/$$level/spares.tcl \
	    $(addprefix --lef ,$(check_spare_lefs)) $(check_spares_used) > $(CHECKS_OUT)/spares_$$level.txt 2>&1 || missed="$$missed $$level"; \
	  cat $(CHECKS_OUT)/spares_$$level.txt; \
	done; \
	if [ -z "$$missed" ]; then echo "PASS spares: every level holds its plan's spares within reach"; else echo "FAIL spares: short of the plan, or the check could not run, in$$missed"; exit 1; fi

check-spares-negative:
	@python3 scripts/negative.py tests/cases/spares_tight.json --log $(CHECKS_OUT)/negative/spares_tight.log -- \
	  python3 scripts/spare_report.py --level ofi_slice --def $(call check_def,ofi_slice) --plan tests/cases/spares_tight.tcl \
	    $(addprefix --lef ,$(check_spare_lefs)) && \
	python3 scripts/negative.py tests/cases/spares_untaken.json --log $(CHECKS_OUT)/negative/spares_untaken.log -- \
	  python3 scripts/spare_report.py --level ofi_slice --def build/ofi_slice/final.def --plan flow/ofi_slice/spares.tcl \
	    $(addprefix --lef ,$(check_spare_lefs)) --used tests/cases/spares_untaken.txt --used-count 3

# the partitions' frozen port budgets, both modes, against flat timing at both corners
check_budget_sdcs = $(foreach level,$(check_partitions),$(foreach mode,func shift,--partition-sdc $(level):$(mode)=constraints/$(level).$(mode).sdc))
check-budgets:
	@python3 scripts/budget_report.py --timer "$(CHECK_TIMER)" --jobs 2 $(check_netlists) $(check_spefs) \
	  --sdc func=constraints/ofi_top.func.sdc --sdc shift=constraints/ofi_top.shift.sdc \
	  --memory-sdc constraints/ofi_slice.func.sdc --memory-sdc constraints/ofi_stitch.func.sdc \
	  $(check_budget_sdcs) --out $(CHECKS_OUT)/budget_report --report $(CHECKS_OUT)/budget_report.txt

check-budgets-negative:
	@python3 scripts/negative.py tests/cases/budget_frozen_tight.json --log $(CHECKS_OUT)/negative/budget_frozen_tight.log -- \
	  python3 scripts/budget_report.py --timer "$(CHECK_TIMER)" $(check_netlists) $(check_spefs) \
	  --sdc func=constraints/ofi_top.func.sdc --corners SS \
	  --memory-sdc constraints/ofi_slice.func.sdc --memory-sdc constraints/ofi_stitch.func.sdc \
	  --partition-sdc ofi_slice:func=tests/cases/budget_frozen_tight.sdc --partition-sdc ofi_stitch:func=constraints/ofi_stitch.func.sdc \
	  --out $(CHECKS_OUT)/negative/budget_frozen_tight

# the partitions' port budgets from flat timing: derived once, then frozen in
# their constraints (not a check, and not part of make checks)
.PHONY: budgets
budgets:
	@python3 scripts/port_budget.py --timer "$(CHECK_TIMER)" $(check_netlists) $(check_spefs) \
	  --sdc func=constraints/ofi_top.func.sdc --sdc shift=constraints/ofi_top.shift.sdc \
	  --memory-sdc constraints/ofi_slice.func.sdc --memory-sdc constraints/ofi_stitch.func.sdc \
	  --partition-sdc ofi_slice=constraints/ofi_slice.func.sdc --partition-sdc ofi_stitch=constraints/ofi_stitch.func.sdc \
	  --out $(CHECKS_OUT)/budget

# the budget script on constraints that leave no port a window must fail
.PHONY: budgets-negative
budgets-negative:
	@python3 scripts/negative.py tests/cases/budget_tight.json --log $(CHECKS_OUT)/negative/budget_tight.log -- \
	  python3 scripts/port_budget.py --timer "$(CHECK_TIMER)" $(check_netlists) $(check_spefs) \
	  --sdc func=tests/cases/flat_tight.sdc --sdc shift=constraints/ofi_top.shift.sdc \
	  --memory-sdc constraints/ofi_slice.func.sdc --memory-sdc constraints/ofi_stitch.func.sdc \
	  --partition-sdc ofi_slice=constraints/ofi_slice.func.sdc --partition-sdc ofi_stitch=constraints/ofi_stitch.func.sdc \
	  --out $(CHECKS_OUT)/negative/budget_tight
