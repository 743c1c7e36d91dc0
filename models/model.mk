MODEL_BUILD ?= build/model
MODEL_RUN = MODEL_BUILD=$(MODEL_BUILD) sh models/run_model.sh

.PHONY: model model-planted

COUNT_CHECK = each group's row count equals its retired rows
TOP_CHECK = kept rows differ from the top N sent

model:
	$(MODEL_RUN) link models/link.m pass
	$(MODEL_RUN) engine-one-set models/engine.m pass LAYOUT=0
	$(MODEL_RUN) engine-two-sets models/engine.m pass LAYOUT=1 COUNT_ERRORS=0
	$(MODEL_RUN) engine-one-slot models/engine.m pass N=1 ERRORS=0

# each variant must fail with its own message
model-planted:
	$(MODEL_RUN) link-replay-credit models/link.m "transmitter holds at most the credit window" PLANTED=1
	$(MODEL_RUN) link-end-credit models/link.m "credit count matches the row FIFO" PLANTED=2
	$(MODEL_RUN) link-tx-keeps-count models/link.m "both ends count from the same training" PLANTED=3
	$(MODEL_RUN) link-no-training-wait models/link.m "entry of another query" TRAINING_WAIT=0
	$(MODEL_RUN) engine-accept-squashes-group models/engine.m "row in flight at or beyond the issue pointer" PLANTED=1
	$(MODEL_RUN) engine-retry-keeps-s2 models/engine.m "probe pipeline out of FIFO order" PLANTED=2
	$(MODEL_RUN) engine-evict-skips-row models/engine.m "issue pointer passed a row that is neither in flight nor retired" PLANTED=3
	$(MODEL_RUN) engine-token-early models/engine.m "end token left ahead of a row" PLANTED=4
	$(MODEL_RUN) engine-bubble-retires models/engine.m "retire pointer passed a row that has not taken effect" PLANTED=5
	$(MODEL_RUN) engine-ready-at-issue models/engine.m "input FIFO overflow" PLANTED=6
	$(MODEL_RUN) engine-accept-repeats models/engine.m "issue pointer behind the retire pointer" PLANTED=7
	$(MODEL_RUN) engine-error-retires models/engine.m "kept rows differ from the top N sent" PLANTED=8
	$(MODEL_RUN) engine-stale-directory models/engine.m "every live heap has exactly one way" PLANTED=9
	$(MODEL_RUN) engine-miss-ignores-pool models/engine.m "allocation from an empty heap pool" PLANTED=10 LAYOUT=1
	$(MODEL_RUN) engine-reject-holds-retire models/engine.m "property \"end token leaves\" violated" PLANTED=11 ERRORS=0
	$(MODEL_RUN) engine-evict-keeps-way models/engine.m "every way points at a live heap of its set and tag" PLANTED=12
	$(MODEL_RUN) engine-no-overflow-match models/engine.m "one heap per group" PLANTED=13
	$(MODEL_RUN) engine-issue-in-write models/engine.m "every live heap has exactly one way" PLANTED=14
	$(MODEL_RUN) engine-issue-after-evict models/engine.m "eviction decided while another is pending or in progress" PLANTED=15
	$(MODEL_RUN) engine-issue-after-error models/engine.m "repair overwrites a word changed since its read" PLANTED=16
	$(MODEL_RUN) engine-count-squashed-pass models/engine.m "$(COUNT_CHECK)" PLANTED=17
	$(MODEL_RUN) engine-repair-old-count models/engine.m "$(COUNT_CHECK)" PLANTED=18
	$(MODEL_RUN) engine-count-not-forwarded models/engine.m "$(COUNT_CHECK)" PLANTED=19
	$(MODEL_RUN) engine-forwarded-count-syndrome models/engine.m "$(COUNT_CHECK)" PLANTED=20 ERRORS=0 N=1
	$(MODEL_RUN) engine-write-keeps-set models/engine.m "$(TOP_CHECK)" PLANTED=21 LAYOUT=1 ERRORS=0 COUNT_ERRORS=0
	$(MODEL_RUN) engine-accept-keeps-set models/engine.m "$(TOP_CHECK)" PLANTED=22 LAYOUT=1 ERRORS=0 COUNT_ERRORS=0
