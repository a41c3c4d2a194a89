MODEL_BUILD ?= build/model
MODEL_CHECK := MODEL_BUILD=$(MODEL_BUILD) model/check.sh

# each run: name, model, expected result, constants changed from the model's own
.PHONY: model
model:
	$(MODEL_CHECK) message model/wcp_message.m pass
	$(MODEL_CHECK) message_two_reads model/wcp_message.m pass READ_SLOTS=2 CORE_RESETS=0
	$(MODEL_CHECK) message_bridge model/wcp_message.m pass BRIDGE=1 REQUESTS=1 AHB_ACCESSES=2
	$(MODEL_CHECK) pipeline model/wcp_pipeline.m pass
	$(MODEL_CHECK) pipeline_case1 model/wcp_pipeline.m "byte mask sent differs" ALLOCATE_FLAG=0
	$(MODEL_CHECK) pipeline_case2 model/wcp_pipeline.m "leaves ahead" PRED_TAIL=0
	$(MODEL_CHECK) message_case2 model/wcp_message.m "leaves ahead" PRED_TAIL=0
	$(MODEL_CHECK) message_case3 model/wcp_message.m "liveness" DRAIN_ANY=0 READ_SLOTS=2 CORE_RESETS=0
	$(MODEL_CHECK) message_held_words model/wcp_message.m "reset-valued words" BRIDGE=1 HELD_WORDS_KEPT=0 REQUESTS=1
