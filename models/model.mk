MODEL_BUILD ?= build/model
MODEL_RUN = MODEL_BUILD=$(MODEL_BUILD) sh models/run_model.sh

.PHONY: model model-planted

model:
	$(MODEL_RUN) link models/link.m pass
	$(MODEL_RUN) engine-one-set models/engine.m pass LAYOUT=0
	$(MODEL_RUN) engine-two-sets models/engine.m pass LAYOUT=1

# each variant must fail with its own message
model-planted:
	$(MODEL_RUN) link-replay-credit models/link.m "transmitter holds at most the credit window" PLANTED=1
	$(MODEL_RUN) link-end-credit models/link.m "credit count matches the row FIFO" PLANTED=2
	$(MODEL_RUN) link-tx-keeps-count models/link.m "both ends count from the same training" PLANTED=3
	$(MODEL_RUN) link-no-training-wait models/link.m "entry of another query" TRAINING_WAIT=0
	$(MODEL_RUN) engine-squash-same-tag models/engine.m "every live heap has exactly one way" PLANTED=1 LAYOUT=0
	$(MODEL_RUN) engine-token-early models/engine.m "end token left ahead of a row" PLANTED=2 LAYOUT=0
	$(MODEL_RUN) engine-bubble-overtaken models/engine.m "committed out of order" BUBBLE_BLOCKS=0 LAYOUT=0
	$(MODEL_RUN) engine-squash-one-set models/engine.m "allocation from an empty heap pool" SQUASH_EVERY_SET=0 LAYOUT=1
	$(MODEL_RUN) engine-queue-at-tail models/engine.m "committed out of order" QUEUE_BY_AGE=0 LAYOUT=1
