# ============================================================================
# model.mk : Murphi ordering models checked with rumur
# ============================================================================

MODEL_DIR     := model/murphi
MODEL_BUILD   := build/murphi
MODEL_THREADS := 4
MODEL_CHECK   := python3 $(MODEL_DIR)/check_model.py --build $(MODEL_BUILD) --timeout 300

PIPELINE_MODEL := $(MODEL_DIR)/partition_pipeline.m
MESSAGE_MODEL  := $(MODEL_DIR)/message_ordering.m

.PHONY: model model-tools

model-tools:
	@command -v rumur >/dev/null || { \
	  if [ "$$(id -u)" -eq 0 ]; then apt-get install -y rumur; \
	  else sudo apt-get install -y rumur; fi; }
	@command -v rumur >/dev/null

# Full runs first, then one run with each design switch off, which must stop
# on the named property. The failing runs use one thread so that rumur
# reports a shortest counterexample.
model: model-tools
	$(MODEL_CHECK) --threads $(MODEL_THREADS) $(PIPELINE_MODEL)
	$(MODEL_CHECK) --threads $(MODEL_THREADS) --set BANKS=4 --set BUSY=4 $(PIPELINE_MODEL)
	$(MODEL_CHECK) --threads $(MODEL_THREADS) --deadlock stuck $(MESSAGE_MODEL)

	$(MODEL_CHECK) --threads 1 --set ROUND_BUSY=false \
	  --expect "same-bank commands closer than the bank busy time" $(PIPELINE_MODEL)
	$(MODEL_CHECK) --threads 1 --set BANK_BYPASS=false \
	  --expect "ready vector matches the bank table" $(PIPELINE_MODEL)
	$(MODEL_CHECK) --threads 1 --set CREDIT_HOLD=false \
	  --expect "return buffer overflow" $(PIPELINE_MODEL)

	$(MODEL_CHECK) --threads 1 --deadlock stuck --set CONFIG_WAITS_FOR_ADDRESS_GEN=false \
	  --expect "configuration applied with an earlier element before its queue" $(MESSAGE_MODEL)
	$(MODEL_CHECK) --threads 1 --deadlock stuck --set HOLDING_READ=false \
	  --expect "deadlock" $(MESSAGE_MODEL)
	$(MODEL_CHECK) --threads 1 --deadlock stuck --set INDEX_CREDITS=false --set INDEX_WORDS=2 \
	  --expect "deadlock" $(MESSAGE_MODEL)
	$(MODEL_CHECK) --threads 1 --deadlock stuck --set INDEX_QUEUE_STALL=false \
	  --expect "index write queue overflow" $(MESSAGE_MODEL)
