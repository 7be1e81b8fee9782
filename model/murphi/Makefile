RUN := ./run.sh
TWO_CREDITS := -DCREDITS_VALUE=2 -DBUDGET_VALUE=2
ONE_BANK := -DTRAFFIC_BANKS_VALUE=1 -DCAPACITY_VALUE=8 -DBUDGET_VALUE=4 -DSECOND_BUDGET_VALUE=4
FIVE_BANKS := -DBANKS_VALUE=5 -DSOURCES_VALUE=1 -DCAPACITY_VALUE=1 -DREQUESTS_VALUE=6 -DCONFIGS_VALUE=0 -DBANKS_IN_TURN

.PHONY: all channels pipeline variants mutants clean

all: channels pipeline

channels:
	$(RUN) channels channels pass

pipeline:
	$(RUN) pipeline pipeline pass

variants:
	$(RUN) channels channels_five_banks pass $(FIVE_BANKS)
	$(RUN) pipeline pipeline_one_row pass -DONE_ROW
	$(RUN) pipeline pipeline_alternate_rows pass -DALTERNATE_ROWS
	$(RUN) pipeline pipeline_two_credits pass $(TWO_CREDITS)
	$(RUN) pipeline pipeline_one_bank pass $(ONE_BANK)
	$(RUN) pipeline pipeline_no_refill_term pass -DBYPASS_IGNORES_REFILL
	$(RUN) pipeline pipeline_no_issued_flag pass $(TWO_CREDITS) -DNO_ISSUED_FLAG

# every line of mutants.txt must fail with its message
mutants:
	@failed=0; \
	while IFS='|' read -r model name expect defines; do \
	  $(RUN) $$model $$name "$$expect" $$defines < /dev/null || failed=$$((failed + 1)); \
	done < mutants.txt; \
	echo "mutants: $$failed not caught"; \
	test $$failed -eq 0

clean:
	rm -rf ../../build/murphi
