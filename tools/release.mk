# a unit against the same unit of a reference revision, for
# scripts/release_equivalence.py: it takes UNIT FOLDER with PROOF_* in the
# environment and prints a RESULT line
RELEASE_PROVER ?= bash $(TOOLS_DIR)/release_proof.sh
