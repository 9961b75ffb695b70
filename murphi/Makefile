# ---------------------------------------------------------------------------
# Makefile : protocol and completion pipeline model checks
# ---------------------------------------------------------------------------

OUT   ?= ../build/protocol/murphi
RUN   := ./run_model.sh
FAIL  := EXPECT=fail ./run_model.sh

.PHONY: model protocol pipeline faults clean

model: protocol pipeline

# ===========================================================================
# Models as designed
# ===========================================================================

protocol:
	$(RUN) protocol.m $(OUT) protocol_set0 FLOW_SET=0
	$(RUN) protocol.m $(OUT) protocol_set1 FLOW_SET=1

pipeline:
	$(RUN) pipeline.m $(OUT) pipeline_key1 UPD_KEY=1
	$(RUN) pipeline.m $(OUT) pipeline_key0 UPD_KEY=0

# ===========================================================================
# Planted faults, each must be caught
# ===========================================================================

faults:
	$(FAIL) protocol.m $(OUT) protocol_f1_hit_passes_entry FLOW_SET=0 FAULT=1
	$(FAIL) protocol.m $(OUT) protocol_f2_inbound_punt_class FLOW_SET=1 FAULT=2
	$(FAIL) protocol.m $(OUT) protocol_f3_no_update_retry FLOW_SET=0 FAULT=3
	$(FAIL) protocol.m $(OUT) protocol_f4_release_no_token FLOW_SET=0 FAULT=4
	$(FAIL) protocol.m $(OUT) protocol_f5_no_gen_no_key FLOW_SET=0 FAULT=5
	$(FAIL) protocol.m $(OUT) protocol_f6_update_misses_entry FLOW_SET=0 FAULT=6
	$(FAIL) protocol.m $(OUT) protocol_f7_bound_frees_punt FLOW_SET=0 FAULT=7
	$(FAIL) protocol.m $(OUT) protocol_f8_second_entry FLOW_SET=0 FAULT=8
	$(FAIL) protocol.m $(OUT) protocol_f9_no_query_repeat FLOW_SET=0 FAULT=9
	$(FAIL) pipeline.m $(OUT) pipeline_f1_no_interlock FAULT=1
	$(FAIL) pipeline.m $(OUT) pipeline_f2_no_fill_drop FAULT=2
	$(FAIL) pipeline.m $(OUT) pipeline_f3_no_hazard FAULT=3
	$(FAIL) pipeline.m $(OUT) pipeline_f4_update_misses_entry FAULT=4
	$(FAIL) pipeline.m $(OUT) pipeline_f5_ack_before_tracker FAULT=5
	$(FAIL) pipeline.m $(OUT) pipeline_f6_hit_passes_entry FAULT=6
	$(FAIL) pipeline.m $(OUT) pipeline_f7_reply_no_release FAULT=7

clean:
	rm -rf $(OUT)
