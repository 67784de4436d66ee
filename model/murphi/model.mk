# murphi models, run outside CI by make model
MURPHI_CHECK := model/murphi/check.sh
export MURPHI_BUILD := $(CURDIR)/build/h_murphi
export MURPHI_THREADS := 4

.PHONY: model model-message model-pipeline model-mutants

model: model-message model-pipeline model-mutants

model-message:
	$(MURPHI_CHECK) message pass

# two sets of one way and two hot entries with a fence at three requests, drain and deadlock at two,
# write-backs into the banks with one opcode and no fence, and two ways per set
model-pipeline:
	$(MURPHI_CHECK) pipeline pass DRAIN_CHECK=false
	$(MURPHI_CHECK) pipeline pass REQUESTS=2
	$(MURPHI_CHECK) pipeline pass DRAIN_CHECK=false HOT=1 REQUESTS=4 OPCODES=1
	$(MURPHI_CHECK) pipeline pass DRAIN_CHECK=false HOT=1 REQUESTS=5 OPCODES=1 FENCES=0
	$(MURPHI_CHECK) pipeline pass DRAIN_CHECK=false REQUESTS=5 OPCODES=1 FENCES=0
	$(MURPHI_CHECK) pipeline pass DRAIN_CHECK=false WAYS=2 REQUESTS=5 OPCODES=1 FENCES=0

# every rule that the checks need must fail them when it is turned off, and the latency rules must not matter
model-mutants:
	$(MURPHI_CHECK) message fail DRAIN_CHECK=false COUNT_QUEUED_FLUSHES=false
	$(MURPHI_CHECK) message fail DRAIN_CHECK=false TOP_PENDING_BITS=false
	$(MURPHI_CHECK) pipeline fail DRAIN_CHECK=false REQUESTS=2 INVALIDATION_STALLS_MISS=false
	$(MURPHI_CHECK) pipeline fail DRAIN_CHECK=false REQUESTS=2 SWEEP_READ_INTERLOCK=false
	$(MURPHI_CHECK) pipeline fail DRAIN_CHECK=false REQUESTS=2 FENCE_WAITS_HOT_ENTRIES=false
	$(MURPHI_CHECK) pipeline fail DRAIN_CHECK=false REQUESTS=2 COUNT_QUEUED_FLUSHES=false
	$(MURPHI_CHECK) pipeline fail DRAIN_CHECK=false HOT=1 REQUESTS=5 OPCODES=1 FENCES=0 HELD_WAYS_NEVER_HIT=false
	$(MURPHI_CHECK) pipeline fail DRAIN_CHECK=false REQUESTS=4 OPCODES=1 FENCES=0 SWEEP_BUSY_STALLS_MISS=false
	$(MURPHI_CHECK) pipeline fail DRAIN_CHECK=false REQUESTS=4 OPCODES=1 FENCES=0 SWEEP_STEAL=false
	$(MURPHI_CHECK) pipeline fail DRAIN_CHECK=false REQUESTS=4 OPCODES=1 FENCES=0 SWEEP_CHOICE_NOT_VICTIM=false
	$(MURPHI_CHECK) pipeline fail DRAIN_CHECK=false REQUESTS=4 OPCODES=1 FENCES=0 WRITE_BACK_WAITS_MISS=false
	$(MURPHI_CHECK) pipeline fail DRAIN_CHECK=false REQUESTS=4 OPCODES=1 FENCES=0 TAKEOVER_SKIPS_DISPLACED=false
	$(MURPHI_CHECK) pipeline fail DRAIN_CHECK=false REQUESTS=4 OPCODES=1 FENCES=0 BANK_READ_WAITS_PICK=false
	$(MURPHI_CHECK) pipeline pass DRAIN_CHECK=false HOT=1 REQUESTS=4 OPCODES=1 PICK_DROPPED_ON_WRITE=false
	$(MURPHI_CHECK) pipeline pass DRAIN_CHECK=false HOT=1 REQUESTS=4 OPCODES=1 FENCE_EVALUATION_STALLS_MISS=false
	$(MURPHI_CHECK) pipeline pass DRAIN_CHECK=false HOT=1 REQUESTS=4 OPCODES=1 UNSWEPT_HIT_FLUSHES=false
