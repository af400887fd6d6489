# Murphi model of the link protocol (rumur), outside CI

MODEL_LINK_DIR := $(BUILD)/model-link
MODEL_LINK_CHECK := model/link/check.sh
MODEL_LINK_LIMIT ?= 300

MODEL_TARGETS += model-link

.PHONY: model-link model-link-planted

# configurations
model-link:
	@mkdir -p $(MODEL_LINK_DIR)
	bash $(MODEL_LINK_CHECK) $(MODEL_LINK_DIR) simplex pass $(MODEL_LINK_LIMIT) \
	  -DDUPLEX=0 -DSEQ_MOD=4 -DFAULT_BUDGET=1 -DEVENT_BUDGET=1 -DREFUSE_BUDGET=0
	bash $(MODEL_LINK_CHECK) $(MODEL_LINK_DIR) resync pass $(MODEL_LINK_LIMIT) \
	  -DDUPLEX=0 -DEXPRESS=0 -DSTOMP=0 -DSEQ_MOD=8 -DFAULT_BUDGET=2 -DEVENT_BUDGET=3 -DREFUSE_BUDGET=1
	bash $(MODEL_LINK_CHECK) $(MODEL_LINK_DIR) duplex pass $(MODEL_LINK_LIMIT) \
	  -DDUPLEX=1 -DEXPRESS=0 -DSEQ_MOD=4 -DFAULT_BUDGET=1 -DEVENT_BUDGET=1 -DREFUSE_BUDGET=1
	bash $(MODEL_LINK_CHECK) $(MODEL_LINK_DIR) flow pass $(MODEL_LINK_LIMIT) \
	  -DDUPLEX=0 -DSEQ_MOD=4 -DFAULTS=0 -DRESETS=0 -DPAUSE=1 -DREFUSE_BUDGET=2
	bash $(MODEL_LINK_CHECK) $(MODEL_LINK_DIR) configure pass $(MODEL_LINK_LIMIT) $(MODEL_LINK_CONFIGURE)
	bash $(MODEL_LINK_CHECK) $(MODEL_LINK_DIR) requeue pass $(MODEL_LINK_LIMIT) $(MODEL_LINK_REQUEUE)

# Configuration of one card, and the stall-stomp requeue of the switch image
MODEL_LINK_CONFIGURE := -DDUPLEX=0 -DEXPRESS=0 -DSTOMP=0 -DSEQ_MOD=4 -DFAULT_BUDGET=2 -DEVENT_BUDGET=3 -DREFUSE_BUDGET=0 -DCONFIG=1
MODEL_LINK_REQUEUE := -DDUPLEX=0 -DEXPRESS=0 -DSEQ_MOD=4 -DFAULT_BUDGET=1 -DEVENT_BUDGET=1 -DREFUSE_BUDGET=0 -DREQUEUE=1

# planted bugs and rules as first written, each must be reported
MODEL_LINK_SMALL := -DDUPLEX=0 -DEXPRESS=0 -DSTOMP=0 -DSEQ_MOD=4 -DFAULT_BUDGET=1 -DEVENT_BUDGET=1 -DREFUSE_BUDGET=0
MODEL_LINK_RESYNC := -DDUPLEX=0 -DEXPRESS=0 -DSTOMP=0 -DSEQ_MOD=8 -DFAULT_BUDGET=2 -DEVENT_BUDGET=3 -DREFUSE_BUDGET=1
MODEL_LINK_FLOW := -DDUPLEX=0 -DSEQ_MOD=4 -DFAULTS=0 -DRESETS=0 -DPAUSE=1 -DREFUSE_BUDGET=2

# The late rewind also leaves a frame dropped at the gate behind when the
# timeouts take the sender into resync, and either error may be found first.
MODEL_LINK_planted-late-replay_EXPECT := link still stalled after the last fault|frame dropped at the gate left to the replay timer
MODEL_LINK_planted-late-replay_FLAGS := -DPLANT_LATE_REPLAY -DDUPLEX=0 -DEXPRESS=0 -DSTOMP=0 -DSEQ_MOD=4 -DFAULT_BUDGET=1 -DEVENT_BUDGET=0 -DREFUSE_BUDGET=0
MODEL_LINK_planted-single-answer_EXPECT := link still stalled after the last fault
MODEL_LINK_planted-single-answer_FLAGS := -DPLANT_SINGLE_ANSWER $(MODEL_LINK_SMALL)
MODEL_LINK_planted-no-end-rewind_EXPECT := frame dropped at the gate left to the replay timer
MODEL_LINK_planted-no-end-rewind_FLAGS := -DPLANT_NO_END_REWIND $(MODEL_LINK_SMALL)
MODEL_LINK_spec-rx-in-resync_EXPECT := frame delivered twice
MODEL_LINK_spec-rx-in-resync_FLAGS := -DSPEC_RX_IN_RESYNC $(MODEL_LINK_RESYNC)
# Which of the two errors the 15 checker threads meet first varies from run
# to run
MODEL_LINK_spec-tx-in-resync_EXPECT := frame lost, a later one delivered|ack outside the transmit window
MODEL_LINK_spec-tx-in-resync_FLAGS := -DSPEC_TX_IN_RESYNC $(MODEL_LINK_RESYNC)
MODEL_LINK_spec-ack-no-window_EXPECT := ack frees ring slots that hold no frame
MODEL_LINK_spec-ack-no-window_FLAGS := -DSPEC_ACK_NO_WINDOW $(MODEL_LINK_RESYNC)
MODEL_LINK_spec-timer-in-pause_EXPECT := resync from replay timeouts without any frame lost
MODEL_LINK_spec-timer-in-pause_FLAGS := -DSPEC_TIMER_IN_PAUSE $(MODEL_LINK_FLOW)
MODEL_LINK_spec-epoch-every-cause_EXPECT := lags too far
MODEL_LINK_spec-epoch-every-cause_FLAGS := -DSPEC_EPOCH_EVERY_CAUSE $(MODEL_LINK_RESYNC)
# The ring renumbered instead of given up on our own reset, as the RTL did up
# to commit 1757ebf: the peer takes a frame again
MODEL_LINK_spec-reset-keeps-ring_EXPECT := frame delivered twice
MODEL_LINK_spec-reset-keeps-ring_FLAGS := -DRESET_KEEPS_RING $(MODEL_LINK_RESYNC)
MODEL_LINK_spec-init-cut_EXPECT := link still stalled after the last fault
MODEL_LINK_spec-init-cut_FLAGS := -DSPEC_INIT_CUT -DDUPLEX=1 -DEXPRESS=0 -DSEQ_MOD=4 -DFAULT_BUDGET=1 -DEVENT_BUDGET=1 -DREFUSE_BUDGET=1

# A configured card that steps its epoch from the configuration value may
# present the epoch that its peer recorded, which then ignores the INIT with
# lost and goes on in the old numbering.
MODEL_LINK_planted-config-epoch_EXPECT := ack outside the transmit window|frame delivered twice|frame lost, a later one delivered
MODEL_LINK_planted-config-epoch_FLAGS := -DPLANT_CONFIG_EPOCH $(MODEL_LINK_CONFIGURE)
# A core reset that clears lost steps the epoch on every repeat
MODEL_LINK_planted-reset-clears-lost_EXPECT := lags too far
MODEL_LINK_planted-reset-clears-lost_FLAGS := -DPLANT_RESET_CLEARS_LOST $(MODEL_LINK_RESYNC)
MODEL_LINK_planted-requeue-late_EXPECT := frame lost, a later one delivered
MODEL_LINK_planted-requeue-late_FLAGS := -DPLANT_REQUEUE_LATE $(MODEL_LINK_REQUEUE)
MODEL_LINK_planted-requeue-old-number_EXPECT := frame lost, a later one delivered
MODEL_LINK_planted-requeue-old-number_FLAGS := -DPLANT_REQUEUE_OLD_NUMBER $(MODEL_LINK_REQUEUE)

MODEL_LINK_PLANTED := planted-late-replay planted-single-answer planted-no-end-rewind \
  planted-config-epoch planted-reset-clears-lost planted-requeue-late planted-requeue-old-number \
  spec-rx-in-resync spec-tx-in-resync spec-ack-no-window spec-timer-in-pause spec-epoch-every-cause \
  spec-init-cut spec-reset-keeps-ring

# Each checker takes about two minutes to compile, so these are separate
# targets that make -j can run side by side.
model-link-planted: $(addprefix model-link-,$(MODEL_LINK_PLANTED))

.PHONY: $(addprefix model-link-,$(MODEL_LINK_PLANTED))
$(addprefix model-link-,$(MODEL_LINK_PLANTED)): model-link-%:
	@mkdir -p $(MODEL_LINK_DIR)
	bash $(MODEL_LINK_CHECK) $(MODEL_LINK_DIR) $* "$(MODEL_LINK_$*_EXPECT)" $(MODEL_LINK_LIMIT) $(MODEL_LINK_$*_FLAGS)
