# ============================================================================
# formal.mk : proofs of the partition mutation survivors, make include
# ============================================================================

FORMAL_DIR ?= $(BUILD)/formal

# Survivors proved against the original partition, and caught mutants that
# must each end in a counterexample
FORMAL_SURVIVORS := lane_hold_zero lane_hold_invert return_word_bit1
FORMAL_CAUGHT    := lane_idle_busy return_done_first queue_feed_base

# Mutated word count 0, 3, 2, 1, 4 against the original 0 to 4
FORMAL_PARAMETERS_return_word_bit1 := -G "WORD_ORDER=24'o76541230"

# Depths in solver steps, two to a clock cycle
MITER_BASE_DEPTH    := 3
MITER_REFUTE_DEPTH  := 120
BYPASS_PROOF_DEPTH  := 16
BYPASS_REFUTE_DEPTH := 200
BYPASS_REACH_DEPTH  := 300

.PHONY: formal-mutants formal-mutants-bad formal-bypass formal-bypass-bad formal-reach

# One job a target, each on one thread: use -j 3 or -j 4
formal-mutants: $(addprefix formal-proof-,$(FORMAL_SURVIVORS)) formal-bypass formal-reach

formal-mutants-bad: $(addprefix formal-refute-,$(FORMAL_CAUGHT)) formal-bypass-bad

formal-proof-%:
	formal/miter.sh $* proved $(FORMAL_DIR) $(MITER_BASE_DEPTH) $(FORMAL_PARAMETERS_$*)

formal-refute-%:
	formal/miter.sh $* refuted $(FORMAL_DIR) $(MITER_REFUTE_DEPTH)

formal-bypass:
	formal/bypass.sh proved $(FORMAL_DIR) $(BYPASS_PROOF_DEPTH)

formal-bypass-bad:
	formal/bypass.sh refuted $(FORMAL_DIR) $(BYPASS_REFUTE_DEPTH)

formal-reach:
	formal/bypass.sh reached $(FORMAL_DIR) $(BYPASS_REACH_DEPTH)
