# Mutants of release 3.0's cache

ifndef GRADE_INNER

WIDE_MUTANTS := $(WIDE)/mutants
WIDE_MUTANTS_FAILS := $(WIDE_MUTANTS)/fails

.PHONY: wide-mutants wide-mutants-fails

# Kill every drawn mutant of the word select, row write and arrival enable
wide-mutants: $(WIDE_SRC)/patched
	@echo "== mutants of release 3.0's cache on the top testbench"
	@python3 scripts/wide_mutants.py --source $(WIDE_SRC) --design wide/design.json --out $(WIDE_MUTANTS) --make $(MAKE)

# Draw only a comment edit, which must survive and fail the check
wide-mutants-fails: $(WIDE_SRC)/patched
	@echo "== mutants of release 3.0's cache with a comment edit as the only mutant"
	@rm -rf $(WIDE_MUTANTS_FAILS)
	@mkdir -p $(WIDE_MUTANTS_FAILS)
	@{ python3 scripts/wide_mutants.py --decoy --source $(WIDE_SRC) --design wide/design.json --out $(WIDE_MUTANTS_FAILS) \
	   --make $(MAKE); echo $$? > $(WIDE_MUTANTS_FAILS)/status; } | tee $(WIDE_MUTANTS_FAILS)/check.log
	@status=$$(cat $(WIDE_MUTANTS_FAILS)/status); \
	if [ "$$status" = 0 ]; then echo "the check passed with a surviving mutant"; exit 1; fi; \
	if [ "$$status" != 1 ]; then echo "the check stopped with status $$status before it judged the mutant"; exit 1; fi
	@grep -qF "wide-mutants: FAIL, 1 of 1 mutants survived: comment_only" $(WIDE_MUTANTS_FAILS)/check.log \
	  || { echo "the check failed, but not on the surviving comment edit"; exit 1; }
	@echo "the check failed on the surviving comment edit, as it must"

endif
