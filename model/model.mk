# Murphi models of the kill and cancel protocol, outside CI (needs the rumur package)
.PHONY: model model-faults model-tools

# The including Makefile keeps its own default goal.
MODEL_DEFAULT_GOAL := $(.DEFAULT_GOAL)

MODEL_BUILD ?= build/model
MODEL_RUN = python3 model/murphi/run_model.py --build $(MODEL_BUILD)
MODEL_MESSAGES = model/murphi/ksg_messages.m
MODEL_PIPELINE = model/murphi/ksg_pipeline.m
MODEL_BUFFERS = -D ORDER_BUDGET=3 -D COMMAND_BUDGET=1
MODEL_ONE_PORT = -D PORTS=1 -D ORDER_BUDGET=3

model-tools:
	command -v rumur > /dev/null || { echo "rumur is missing: apt-get install rumur"; exit 1; }

model: model-tools
	$(MODEL_RUN) $(MODEL_MESSAGES) --name messages
	$(MODEL_RUN) $(MODEL_MESSAGES) --name messages_drain -D COMMAND_BUDGET=2 -D CHECK_DRAIN=1
	$(MODEL_RUN) $(MODEL_PIPELINE) --name pipeline
	$(MODEL_RUN) $(MODEL_PIPELINE) --name pipeline_buffers $(MODEL_BUFFERS)
	$(MODEL_RUN) $(MODEL_PIPELINE) --name pipeline_one_port $(MODEL_ONE_PORT)

# Rejected rules, each of which must fail with its message. One thread
# searches breadth first, so the trace in the log is a shortest one. The last
# run needs all threads to end within the limit, and its trace may be longer.
MODEL_FAULT = $(MODEL_RUN) --threads 1

model-faults: model-tools
	$(MODEL_FAULT) $(MODEL_MESSAGES) --name messages_fault1 -D FAULT=1 \
	  --expect-error "cancel on the wrong exchange port"
	$(MODEL_FAULT) $(MODEL_MESSAGES) --name messages_fault2 -D FAULT=2 \
	  --expect-error "order for a handle the exchange still holds"
	$(MODEL_FAULT) $(MODEL_MESSAGES) --name messages_fault3 -D FAULT=3 \
	  --expect-error "order accepted under an acknowledged kill"
	$(MODEL_FAULT) $(MODEL_MESSAGES) --name messages_fault5 -D FAULT=5 \
	  --expect-error "no owed cancel left behind"
	$(MODEL_FAULT) $(MODEL_MESSAGES) --name messages_fault7 -D FAULT=7 \
	  --expect-error "cancel for an order under no kill"
	$(MODEL_FAULT) $(MODEL_PIPELINE) --name pipeline_fault2 -D FAULT=2 \
	  --expect-error "order accepted on a handle that is still in use"
	$(MODEL_FAULT) $(MODEL_PIPELINE) --name pipeline_fault3 -D FAULT=3 \
	  --expect-error "order accepted at the acknowledgement of its kill"
	$(MODEL_FAULT) $(MODEL_PIPELINE) --name pipeline_fault6 -D FAULT=6 \
	  --expect-error "a quiet block has no open command"
	$(MODEL_RUN) $(MODEL_PIPELINE) --name pipeline_fault5 -D FAULT=5 $(MODEL_ONE_PORT) \
	  --expect-error "no owed cancel left behind"

.DEFAULT_GOAL := $(MODEL_DEFAULT_GOAL)
