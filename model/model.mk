# Murphi models of the cell link, credits and buffer manager (make -f model/model.mk model)

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CHECK = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) sh model/check_model.sh

# One thread keeps the search breadth first, so a planted bug always gives its shortest trace.
BUG_CHECK = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=1 MODEL_TIMEOUT=$(MODEL_TIMEOUT) sh model/check_model.sh

LINK_MODEL = model/link_protocol.m
PIPE_MODEL = model/bufmgr_pipeline.m

# Planted-bug variants run at a smaller size, since each must only reach its error.
PIPE_SMALL = BEATS=2 NFRAMES=3

.PHONY: model model-link model-pipeline model-link-bugs model-pipeline-bugs

model: model-link model-pipeline model-link-bugs model-pipeline-bugs

model-link:
	$(MODEL_CHECK) $(LINK_MODEL) link_protocol pass

model-pipeline:
	$(MODEL_CHECK) $(PIPE_MODEL) bufmgr_pipeline pass
	$(MODEL_CHECK) $(PIPE_MODEL) bufmgr_pipeline_even pass BEATS=2 FRAME_CELLS=3

model-link-bugs:
	$(BUG_CHECK) $(LINK_MODEL) link_bug1 'invariant "a free cell holds no unread beat" failed' BUG=1
	$(BUG_CHECK) $(LINK_MODEL) link_bug2 'frame lost' BUG=2
	$(BUG_CHECK) $(LINK_MODEL) link_bug3 'invariant "credits never exceed free cells" failed' BUG=3
	$(BUG_CHECK) $(LINK_MODEL) link_bug4 'beat outside a frame' BUG=4
	$(BUG_CHECK) $(LINK_MODEL) link_bug5 'deadlock' BUG=5
	$(BUG_CHECK) $(LINK_MODEL) link_bug6 'deadlock' BUG=6
	$(BUG_CHECK) $(LINK_MODEL) link_bug7 'more credits in flight than cells' BUG=7

model-pipeline-bugs:
	$(BUG_CHECK) $(PIPE_MODEL) pipe_bug1 'link beat lost behind a blocked write' BUG=1 $(PIPE_SMALL)
	$(BUG_CHECK) $(PIPE_MODEL) pipe_bug2 'two-pair queue overrun' BUG=2 $(PIPE_SMALL)
	$(BUG_CHECK) $(PIPE_MODEL) pipe_bug3 'two beats of a write in one bank' BUG=3 $(PIPE_SMALL)
	$(BUG_CHECK) $(PIPE_MODEL) pipe_bug4 'invariant "credits match free cells" failed' BUG=4 $(PIPE_SMALL)
	$(BUG_CHECK) $(PIPE_MODEL) pipe_bug5 'liveness property "every state can drain" violated' BUG=5 $(PIPE_SMALL)
	$(BUG_CHECK) $(PIPE_MODEL) pipe_bug6 'liveness property "every state can drain" violated' BUG=6 $(PIPE_SMALL)
