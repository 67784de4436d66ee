# murphi models, run outside CI by make model
MURPHI_CHECK := model/murphi/check.sh
export MURPHI_BUILD := $(CURDIR)/build/h_murphi
export MURPHI_THREADS := 4

.PHONY: model model-message model-pipeline model-mutants

model: model-message model-pipeline model-mutants

model-message:
	$(MURPHI_CHECK) message pass

# safety at four requests, drain and deadlock at three, write-backs to the banks at three ways,
# and write-backs that do not hold up misses at four sectors
model-pipeline:
	$(MURPHI_CHECK) pipeline pass DRAIN_CHECK=false
	$(MURPHI_CHECK) pipeline pass REQUESTS=3
	$(MURPHI_CHECK) pipeline pass DRAIN_CHECK=false WAYS=3
	$(MURPHI_CHECK) pipeline pass DRAIN_CHECK=false SECTORS=4 WRITE_BACK_STALLS_MISS=false

# every rule found by the models must fail its check when it is turned off
model-mutants:
	$(MURPHI_CHECK) message fail DRAIN_CHECK=false COUNT_QUEUED_FLUSHES=false
	$(MURPHI_CHECK) message fail DRAIN_CHECK=false TOP_PENDING_BITS=false
	$(MURPHI_CHECK) pipeline fail DRAIN_CHECK=false FORWARD_WHOLE_WORD=false
	$(MURPHI_CHECK) pipeline fail DRAIN_CHECK=false CANCEL_OWN_WRITE_BACK=false
	$(MURPHI_CHECK) pipeline fail DRAIN_CHECK=false QUEUED_WRITES_WAIT=false
	$(MURPHI_CHECK) pipeline fail DRAIN_CHECK=false COUNT_QUEUED_FLUSHES=false
	$(MURPHI_CHECK) pipeline fail DRAIN_CHECK=false WAYS=3 REQUESTS=5 WRITE_BACK_OPCODE=false
