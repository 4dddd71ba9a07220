# Port traces of sign-off mutants against the unmutated design: the
# simulator's command for verif/mutant_trace.py, which runs every bench run
# of sign-off's mutant check with and without each mutant and compares the
# output pins cycle by cycle (the survivors' evidence; not a proof).
#
#   make mutant-trace TRACE_LEVEL=evb_part TRACE_MUTANTS="21 22 26 27"
#   make mutant-trace TRACE_MUTANTS=3 TRACE_TB=build/tb_1_0 TRACE_OUT=build/trace/m3_1_0
#
# TRACE_ORDER=signoff (default) runs a copy of the bench whose random draws
# follow sign-off's simulator (verif/tb_draw_order.py), so that the stimulus
# is that of sign-off's runs; TRACE_ORDER=plain runs the bench's files as they
# are, whose hits this simulator draws in another order.
# TRACE_DIR is sign-off's mutants folder of a whole or --only mutants run.
# Four states, as the project's other short runs: a register without a
# reset starts at X, so a value that reaches a pin unset shows as x.
# Exit 0: no port differs; 1: a mutant changes a port; 2: a run failed.

POPPY ?= poppy
TRACE_LEVEL ?= evb_part
TRACE_DIR ?= $(BUILD)/signoff/$(TRACE_LEVEL)/mutants
TRACE_MUTANTS ?=
TRACE_TB ?= tb
TRACE_ORDER ?= signoff
TRACE_OUT ?= $(BUILD)/trace/$(TRACE_LEVEL)
TRACE_JOBS ?= 4
TRACE_WALL_S ?= 600

TRACE_SIM = timeout $(TRACE_WALL_S) $(POPPY) sim -f {files} --top {top} --seed 1 \
  --threads 1 --build-threads 2 --timescale 1ns/1ps -nospecify --cache {cache} \
  {plusargs} > {log} 2>&1

.PHONY: mutant-trace
mutant-trace:
	@test -n "$(TRACE_MUTANTS)" || { echo "mutant-trace: give TRACE_MUTANTS"; exit 2; }
	@case "$(TRACE_ORDER)" in signoff|plain) ;; *) echo "mutant-trace: TRACE_ORDER is signoff or plain"; exit 2;; esac
	rm -rf $(TRACE_OUT)
	mkdir -p $(TRACE_OUT)
	$(if $(filter signoff,$(TRACE_ORDER)),python3 verif/tb_draw_order.py $(TRACE_TB) $(TRACE_OUT)/tb,true)
	python3 verif/mutant_trace.py --mutants $(TRACE_DIR) --numbers "$(TRACE_MUTANTS)" \
	  --out $(TRACE_OUT) --tb $(if $(filter signoff,$(TRACE_ORDER)),$(TRACE_OUT)/tb,$(TRACE_TB)) \
	  --draw-order $(TRACE_ORDER) --jobs $(TRACE_JOBS) --sim '$(TRACE_SIM)'
