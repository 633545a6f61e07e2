# Equivalence checker commands of the mutant proofs

# Reference of the bank RTL; $(1) libraries, $(2) sources, $(3) output
MUTANT_REF = gatesyn ref --top $(BANK) $(foreach lib,$(1),--lib $(lib)) --remove-port scan_out -o $(3) $(2)

# Gate netlist of the register file's simulation model, so that both designs hold the same storage
MUTANT_MODEL_GATES = gatesyn --top fakeregfile_64x64 $(foreach lib,$(SLOW_CELL_LIBS),--lib $(lib)) --threads 4 \
  --same-polarity -o $(2) $(1)

# The checker runs in the job's own folder, which must be a real path
MUTANT_CHECK = eqcheck --config {job}
MUTANT_JOB = tools/mutant_proofs/job.yaml
