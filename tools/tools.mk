# the team's tools: synthesis (gatesyn), layout (laypnr), simulation (poppy)
# and equivalence (eqcheck); the root Makefile reaches them only through these

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

TOOLS_DIR := tools

# layout: the stock flow runs with laypnr in place of openroad
PNR_EXE := $(LAYPNR)

# synthesis of one level: SYNTH_* in the environment, see tools/synth.tcl
# $(1) output folder, $(2) log
synth_run = SYNTH_OUT_DIR=$(1) $(GATESYN) $(TOOLS_DIR)/synth.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# cells by unit from the report of a hierarchical run
# $(1) report, $(2) label
define synth_unit_counts
	python3 $(TOOLS_DIR)/unit_counts.py $(1) $(2)
endef

# reference and job for an equivalence check of a netlist against the RTL
# $(1) folder, $(2) top, $(3) netlist, $(4) hints folder, $(5) libraries,
# $(6) RTL files, $(7) parameters (NAME=VALUE), $(8) log
define equivalence_run
	TOP=$(2) NETLIST=$(3) HINTS=$(4) REMOVE_PORTS=scan_out LIBS="$(5)" RTL="$(6)" PARAMETERS="$(7)" \
	  bash $(TOOLS_DIR)/equivalence.sh $(1) > $(8) 2>&1 || { tail -30 $(8); exit 1; }
endef

# a bench on RTL: $(1) file list, $(2) bench top, $(3) seed, $(4) plusargs, $(5) log;
# it passes on a last line BENCH PASS and no BENCH FAIL
simulation_run = $(POPPY) sim --threads 2 --build-threads 2 -f $(1) --top $(2) --seed $(3) $(4) > $(5) 2>&1 \
  && tail -1 $(5) | grep -q 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(5) || { tail -30 $(5); exit 1; }

# a stage log that must show no unmatched object or unconnected pin
# $(1) log
define layout_log_check
	bash $(TOOLS_DIR)/check_layout_log.sh $(1)
endef
