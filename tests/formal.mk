# Unit proofs

.PHONY: mutant-proofs mutant-proofs-negative mutant-proofs-signoff

mutant-proofs:
	@bash tests/formal/run_proofs.sh positive

mutant-proofs-negative:
	@bash tests/formal/run_proofs.sh negative

# Proof of the AXI4-Lite port, release 1.6 against release 1.3
.PHONY: axil-port-proof axil-port-proof-negative

AXIL_PROOF_SOURCES := $(EDGE_SRC)/applied.txt $(PU_SRC)/applied.txt
axil_port_proof = bash tests/formal/run_axil_proof.sh $(1) $(EDGE_SRC)/rtl $(PU_SRC)/rtl

axil-port-proof: $(AXIL_PROOF_SOURCES)
	@$(call axil_port_proof,positive)

axil-port-proof-negative: $(AXIL_PROOF_SOURCES)
	@$(call axil_port_proof,negative)

# Run all of them with every sign-off
# The sets run one after the other, so that they stay on 4 cores under make -j.
mutant-proofs-signoff: $(AXIL_PROOF_SOURCES)
	@status=0; \
	bash tests/formal/run_proofs.sh positive || status=1; \
	bash tests/formal/run_proofs.sh negative || status=1; \
	$(call axil_port_proof,positive) || status=1; \
	$(call axil_port_proof,negative) || status=1; \
	$(call tag_status_port_proof,positive) || status=1; \
	$(call tag_status_port_proof,negative) || status=1; \
	exit $$status

signoff: mutant-proofs-signoff

# Proof of the AXI4-Lite port, release 1.8 against release 1.6
.PHONY: tag-status-port-proof tag-status-port-proof-negative

TAG_STATUS_PROOF_SOURCES := $(PU_SRC)/applied.txt $(TS_SRC)/applied.txt
tag_status_port_proof = bash tests/formal/run_tag_status_proof.sh $(1) $(PU_SRC)/rtl $(TS_SRC)/rtl

tag-status-port-proof: $(TAG_STATUS_PROOF_SOURCES)
	@$(call tag_status_port_proof,positive)

tag-status-port-proof-negative: $(TAG_STATUS_PROOF_SOURCES)
	@$(call tag_status_port_proof,negative)

mutant-proofs-signoff: $(TAG_STATUS_PROOF_SOURCES)
