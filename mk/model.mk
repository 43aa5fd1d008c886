# MODEL CHECKING
# Rumur models of the replay protocol and the transmit slot pipeline. Each fault variant undoes one
# fix and must fail with its own error, which shows that the check can fail. protocol_missed turns
# the missed count into an error and shows that a partner which keeps the rules can cause it.

MODEL_DIR := model/murphi
MODEL_BUILD := $(BUILD)/model
MODEL_CHECK := $(MODEL_DIR)/check_model.sh
PROTOCOL_MODEL := $(MODEL_DIR)/replay_protocol.m
SLOTS_MODEL := $(MODEL_DIR)/transmit_slots.m

.PHONY: model model-protocol model-slots
model: model-protocol model-slots

# The protocol model rests when both windows are empty, so only a state without any rule is a deadlock
model-protocol: export MODEL_DEADLOCK := stuck
model-protocol: $(PROTOCOL_MODEL) $(MODEL_CHECK)
	$(MODEL_CHECK) protocol $(PROTOCOL_MODEL) pass $(MODEL_BUILD)
	$(MODEL_CHECK) protocol_no_refresh $(PROTOCOL_MODEL) 'an ACK is neither the last one nor inside the window' $(MODEL_BUILD) ACK_REFRESH=false
	# four sequence numbers, so that an old ACK aliases into the window after a short wrap
	$(MODEL_CHECK) protocol_no_refresh_lenient $(PROTOCOL_MODEL) 'a flit is released only when the partner holds it' $(MODEL_BUILD) ACK_REFRESH=false STRICT_MESSAGES=false SEQ_MOD=4 TAG_MOD=8
	$(MODEL_CHECK) protocol_nak_in_payload $(PROTOCOL_MODEL) 'a NAK names a flit that is neither outstanding nor the next' $(MODEL_BUILD) NAK_IN_NOP=false
	# two sequence numbers for a window of two, one thread so that the first error found is always the same
	MODEL_THREADS=1 $(MODEL_CHECK) protocol_short_numbers $(PROTOCOL_MODEL) 'payload marked ahead is not the flit of that number' $(MODEL_BUILD) SEQ_MOD=2 TAG_MOD=4
	$(MODEL_CHECK) protocol_no_timer $(PROTOCOL_MODEL) deadlock $(MODEL_BUILD) REPLAY_TIMER=false
	$(MODEL_CHECK) protocol_no_timer_nop_loss $(PROTOCOL_MODEL) deadlock $(MODEL_BUILD) REPLAY_TIMER=false PAYLOAD_FAULTS=false
	$(MODEL_CHECK) protocol_no_retire $(PROTOCOL_MODEL) 'the NAK table holds only outstanding flits' $(MODEL_BUILD) TABLE_RETIRE=false
	$(MODEL_CHECK) protocol_missed $(PROTOCOL_MODEL) 'acknowledged without a NAK' $(MODEL_BUILD) MISSED_IS_ERROR=true

model-slots: $(SLOTS_MODEL) $(MODEL_CHECK)
	# on four threads, since the full run with the NAK queue took 256 s on two of a busy machine
	MODEL_THREADS=4 $(MODEL_CHECK) slots $(SLOTS_MODEL) pass $(MODEL_BUILD)
	$(MODEL_CHECK) slots_bank_by_seq $(SLOTS_MODEL) 'two accesses to one history bank in one cycle' $(MODEL_BUILD) BANK_BY_BEAT=false
	$(MODEL_CHECK) slots_no_priority_hold $(SLOTS_MODEL) 'waits too long' $(MODEL_BUILD) PRIORITY_HOLD=false
	# the reserved slot and the replay or NOP slot may each be the one found to overlap first
	$(MODEL_CHECK) slots_no_reservation $(SLOTS_MODEL) 'slot overlaps another slot' $(MODEL_BUILD) RESERVE_SLOTS=false
	$(MODEL_CHECK) slots_no_reservation_no_hold $(SLOTS_MODEL) 'replay reads a beat before it is written' $(MODEL_BUILD) RESERVE_SLOTS=false HOLD_RESERVED=false
	$(MODEL_CHECK) slots_no_withdrawal $(SLOTS_MODEL) 'a NAK NOP starts with a NAK that an earlier ACK request covered' $(MODEL_BUILD) NAK_WITHDRAW=false
	$(MODEL_CHECK) slots_no_cancel $(SLOTS_MODEL) 'a NAK NOP starts with no NAK to send' $(MODEL_BUILD) NAK_CANCEL=false
	# a window as large as the number range, so that every ACK request withdraws every waiting NAK
	$(MODEL_CHECK) slots_withdraw_all $(SLOTS_MODEL) 'a NAK request that no ACK request covers is withdrawn' $(MODEL_BUILD) WINDOW=4
