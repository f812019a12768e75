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
	exit $$status

signoff: mutant-proofs-signoff
