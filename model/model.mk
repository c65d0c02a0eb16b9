# Murphi models of the kill and cancel protocol, outside CI (needs the rumur package)
.PHONY: model

model:
	command -v rumur > /dev/null || { echo "rumur is missing: apt-get install rumur"; exit 1; }
	python3 model/murphi/run_model.py model/murphi/ksg_messages.m --name messages
	python3 model/murphi/run_model.py model/murphi/ksg_pipeline.m --name pipeline
