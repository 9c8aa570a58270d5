# Murphi models of the ingress protocol

.PHONY: model model-faults

model:
	@sh model/run_model.sh messages
	@sh model/run_model.sh ingress_pipeline

# Each broken variant must fail with its own report
model-faults:
	@sh model/run_model.sh messages 1 'invariant "progress while flits are held" failed'
	@sh model/run_model.sh messages 2 'accept finds no eligible head'
	@sh model/run_model.sh messages 3 'invariant "grant owned once" failed'
	@sh model/run_model.sh messages 4 'invariant "credits match free slots" failed'
	@sh model/run_model.sh messages 5 'invariant "progress while flits are held" failed'
	@sh model/run_model.sh ingress_pipeline 1 'invariant "slot owned once" failed'
	@sh model/run_model.sh ingress_pipeline 2 'invariant "credits within free slots" failed'
	@sh model/run_model.sh ingress_pipeline 3 'read buffer overflows'
	@sh model/run_model.sh ingress_pipeline 4 'read of a word not yet written'
	@sh model/run_model.sh ingress_pipeline 5 'invariant "discards counted once" failed'
	@sh model/run_model.sh ingress_pipeline 6 'invariant "progress while flits are held" failed'
	@sh model/run_model.sh ingress_pipeline 7 'invariant "port falls at a flit boundary" failed'
	@sh model/run_model.sh ingress_pipeline 8 'invariant "slot owned once" failed'
