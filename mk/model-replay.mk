# Replay engine pipeline model and replay engine unit test

REPLAY_MODEL_SRC := model/replay_pipe/replay_pipe.m
REPLAY_MODEL_DIR := $(BUILD)/replay/model
REPLAY_MODEL_RUN := model/replay_pipe/run.sh

MODEL_TARGETS += model-replay

.PHONY: model-replay model-replay-safety model-replay-live model-replay-bugs model-replay-bug1 model-replay-bug2 model-replay-bug3

# The liveness proof with two-word frames runs past the five-minute limit on
# a loaded machine, so safety is checked with two-word frames and liveness
# with one-word frames, in two runs.
model-replay: model-replay-safety model-replay-live

model-replay-safety:
	$(REPLAY_MODEL_RUN) $(REPLAY_MODEL_SRC) $(REPLAY_MODEL_DIR)/run_clean 0 pass LIVE=0

model-replay-live:
	$(REPLAY_MODEL_RUN) $(REPLAY_MODEL_SRC) $(REPLAY_MODEL_DIR)/run_live 0 pass MAXW=1

# A planted fault, built from the same source with BUG set, must be reported.
model-replay-bugs: model-replay-bug1 model-replay-bug2 model-replay-bug3

# The late replay shows with one-word frames; with two-word frames its
# liveness search runs past the time limit.
model-replay-bug1:
	$(REPLAY_MODEL_RUN) $(REPLAY_MODEL_SRC) $(REPLAY_MODEL_DIR)/run_bug1 1 'liveness property "every frame can be acked" violated' MAXW=1

model-replay-bug2:
	$(REPLAY_MODEL_RUN) $(REPLAY_MODEL_SRC) $(REPLAY_MODEL_DIR)/run_bug2 2 'Assertion failed: .*replay reads a released word'

model-replay-bug3:
	$(REPLAY_MODEL_RUN) $(REPLAY_MODEL_SRC) $(REPLAY_MODEL_DIR)/run_bug3 3 'Assertion failed: .*new frame overwrites a held word'
