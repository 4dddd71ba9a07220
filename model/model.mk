# Murphi models of the merge order and the merge node, run by make model

MODEL_DIR := build/model
MODEL_NAMES := time_order merge_node
MODEL_TIME_LIMIT := 300
MODEL_RUMUR_FLAGS := --threads 2 --pack-state off
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# The merge node model ends in a drained state that only stutters, so it
# checks deadlock with its liveness property instead.
MODEL_FLAGS_merge_node := --deadlock-detection off

.PHONY: model model-mutants model-rumur
.PRECIOUS: $(MODEL_DIR)/%.c

model-rumur:
	@command -v rumur >/dev/null 2>&1 || { apt-get update && apt-get install -y rumur; }

$(MODEL_DIR)/%.c: model/%.m | model-rumur
	mkdir -p $(MODEL_DIR)
	rumur $(MODEL_RUMUR_FLAGS) $(MODEL_FLAGS_$*) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# Each model must end without an error, and within the time limit.
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%)
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then \
	    echo "$$name: still running after $(MODEL_TIME_LIMIT) s"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ]; then \
	    grep -A2 -m1 'error trace for\|Status' $$log; \
	    echo "$$name: error found, see $$log"; exit 1; \
	  fi; \
	  echo "$$name: $$(grep -E 'states, .* rules fired' $$log | sed 's/^\s*//; s/\.$$//'), $$seconds s wall"; \
	done

# Each mutant breaks one rule, and its model must find the error named.
MODEL_MUTANTS := enable_holds crc_restarts_timer crc_keeps_reference discarding_ends \
                 merge_tie_right silent_limit_6 lag_2 \
                 node_one_child node_count_below_one node_flush_wins node_tie_right node_closed_early

MUTANT_enable_holds_MODEL := time_order
MUTANT_enable_holds_SED := s/!link\[l\]\.joined | link\[l\]\.count > 0/!link[l].enabled | link[l].count > 0/
MUTANT_enable_holds_ERROR := item held for half a wrap

MUTANT_crc_restarts_timer_MODEL := time_order
MUTANT_crc_restarts_timer_SED := s/^        deliver(l, x);$$/&\n        link[l].silent := 0;/
MUTANT_crc_restarts_timer_ERROR := item held for half a wrap

MUTANT_crc_keeps_reference_MODEL := time_order
MUTANT_crc_keeps_reference_SED := s/moves_reference := !late;/moves_reference := !late \& !x.crc;/
MUTANT_crc_keeps_reference_ERROR := on-time item older than the one before

MUTANT_discarding_ends_MODEL := time_order
MUTANT_discarding_ends_SED := $$a rule "discarding ends" framer.mode = DISCARDING ==> begin framer.mode := FLOWING; end;
MUTANT_discarding_ends_ERROR := item held for half a wrap

MUTANT_merge_tie_right_MODEL := time_order
MUTANT_merge_tie_right_SED := s/elsif older(stamp_of(link\[l\]\.queue\[0\]\.age), stamp_of(link\[best\]\.queue\[0\]\.age))/elsif !older(stamp_of(link[best].queue[0].age), stamp_of(link[l].queue[0].age))/
MUTANT_merge_tie_right_ERROR := merge passed an item ahead of an older one

MUTANT_silent_limit_6_MODEL := time_order
MUTANT_silent_limit_6_SED := s/SILENT_LIMIT: 5;/SILENT_LIMIT: 6;/
MUTANT_silent_limit_6_ERROR := item held for half a wrap

MUTANT_lag_2_MODEL := time_order
MUTANT_lag_2_SED := s/LAG: 1;/LAG: 2;/
MUTANT_lag_2_ERROR := item held for half a wrap

MUTANT_node_one_child_MODEL := merge_node
MUTANT_node_one_child_SED := /& (left.valid | left.closed)$$/d; /& (right.valid | right.closed)$$/d
MUTANT_node_one_child_ERROR := node passed items out of order

MUTANT_node_count_below_one_MODEL := merge_node
MUTANT_node_count_below_one_SED := s/accepts(node\[n\]\.second\.valid,/accepts(node[n].out.valid,/
MUTANT_node_count_below_one_ERROR := has no item in the next cycle

MUTANT_node_flush_wins_MODEL := merge_node
MUTANT_node_flush_wins_SED := s/^      if leaf_pop\[l\] then$$/      if leaf_pop[l] \& !disable[l] then/
MUTANT_node_flush_wins_ERROR := every item sent is in exactly one place

MUTANT_node_tie_right_MODEL := merge_node
MUTANT_node_tie_right_SED := s/return difference < HALF | difference = HALF;/return difference > 0 \& difference <= HALF;/
MUTANT_node_tie_right_ERROR := node passed items out of order

MUTANT_node_closed_early_MODEL := merge_node
MUTANT_node_closed_early_SED := s/ \& empty_next;/;/
MUTANT_node_closed_early_ERROR := a closed node holds nothing

model-mutants: | model-rumur
	mkdir -p $(MODEL_DIR)/mutants
	@$(foreach name,$(MODEL_MUTANTS), \
	  base=$(MUTANT_$(name)_MODEL); \
	  file=$(MODEL_DIR)/mutants/$(name); \
	  sed -e '$(MUTANT_$(name)_SED)' model/$$base.m > $$file.m; \
	  if cmp -s $$file.m model/$$base.m; then echo "$(name): edit did not apply"; exit 1; fi; \
	  rumur $(MODEL_RUMUR_FLAGS) $(MODEL_FLAGS_$(MUTANT_$(name)_MODEL)) --output $$file.c $$file.m > /dev/null || exit 1; \
	  cc $(MODEL_CFLAGS) -o $$file $$file.c -lpthread || exit 1; \
	  timeout $(MODEL_TIME_LIMIT) $$file > $$file.log 2>&1; \
	  if grep -q '$(MUTANT_$(name)_ERROR)' $$file.log; then \
	    echo "$(name): found ($(MUTANT_$(name)_ERROR)) after $$(grep -E 'states, .* rules fired' $$file.log | sed 's/^\s*//; s/\.$$//')"; \
	  else \
	    echo "$(name): not found, see $$file.log"; exit 1; \
	  fi;)
