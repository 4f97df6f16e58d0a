# the top bench on RTL with a second top that writes a trace, on one thread:
# $(1) file list, $(2) tops, $(3) seed, $(4) plusargs, $(5) log; arrays are
# dumped whole
activity_run = $(POPPY) sim --threads 1 --build-threads 1 -f $(1) $(addprefix --top ,$(2)) --seed $(3) +vcd_arrays $(4) > $(5) 2>&1 \
  && tail -1 $(5) | grep -q 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(5) || { tail -30 $(5); exit 1; }

# the top bench for the port comparison (scripts/compare_ports.py): takes a
# file list, the bench top, a log and the run's plusargs
COMPARE_SIMULATOR ?= bash $(TOOLS_DIR)/port_sim.sh
