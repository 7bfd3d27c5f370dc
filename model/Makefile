# Reassembly protocol models

RUN := ./run.sh
PASSED := "tag passed over while its packet is still held"

.PHONY: model messages pipeline model-variants

model: messages pipeline

messages:
	$(RUN) reassembly_messages.m

pipeline:
	$(RUN) reassembly_pipeline.m

# Each earlier rule that the models reject, one variant at a time
model-variants:
	$(RUN) -o messages_first_head -s START_AT_OLDEST=false -e $(PASSED) reassembly_messages.m
	$(RUN) -o messages_down_link -s WAIT_FOR_DOWN_LINK=false -e $(PASSED) reassembly_messages.m
	$(RUN) -o messages_relock -s RELOCK_HANDSHAKE=false -e $(PASSED) reassembly_messages.m
	$(RUN) -o messages_flush -s FLUSH_AFTER_LANE=false -e "moves the read pointer back" reassembly_messages.m
	$(RUN) -o messages_wait_start -s START_WAITS_FOR_RECEPTION=false -e $(PASSED) reassembly_messages.m
	$(RUN) -o pipeline_close -s CLOSE_ONLY_OPEN=false -e "frame closed with no frame record" reassembly_pipeline.m
	$(RUN) -o pipeline_retire -s IN_ORDER_RETIRE=false -e "committed frontier passes" reassembly_pipeline.m
