# Proofs of the surviving mutants

.PHONY: mutant-proofs mutant-proofs-negative mutant-proofs-signoff

mutant-proofs:
	@bash tests/formal/run_proofs.sh positive

mutant-proofs-negative:
	@bash tests/formal/run_proofs.sh negative

# Run both with every sign-off
# The two sets run one after the other, so that they stay on 4 cores under make -j.
mutant-proofs-signoff:
	@status=0; \
	bash tests/formal/run_proofs.sh positive || status=1; \
	bash tests/formal/run_proofs.sh negative || status=1; \
	exit $$status

signoff: mutant-proofs-signoff
