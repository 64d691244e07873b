# Murphi models of the snoop and ordering rules and of the C1 to C4 pipeline

BUILD ?= ../build/model
THREADS ?= 4
LIMIT ?= 290
CHECK = BUILD=$(BUILD) THREADS=$(THREADS) LIMIT=$(LIMIT) ./check.sh
comma = ,

# A host that answers requests while its own snoop of the line is open
ANSWERS = HOST_ANSWERS_IN_SNOOP=1,HOST_SNOOPS=1,NCTX=1
ANSWERS2 = HOST_ANSWERS_IN_SNOOP=1,HOST_SNOOPS=2,NCTX=2

# Settings of the reduced runs with two open host snoops
REDUCED_LIMIT ?= 5400
REDUCED_MEMORY ?= 14680064
REDUCED = SYMMETRY=exhaustive CAPACITY=1073741824 MEMORY=$(REDUCED_MEMORY) \
	BUILD=$(BUILD) THREADS=$(THREADS) LIMIT=$(REDUCED_LIMIT) ./check.sh

MESSAGE_FAULTS = \
	fault_rsp_count:RSP_COUNT_ORDER=0 \
	fault_park:PARK_ON_DONE=0 \
	fault_rebind:REBIND_ON_ADMIT=0 \
	fault_hold_unbound:HOLD_WHILE_UNBOUND=0 \
	fault_unbind:UNBIND_ON_RELEASE=0 \
	fault_header:HOLD_FOR_HEADER=0 \
	fault_host_link:HOST_SNOOP_LINK=0 \
	fault_same_line:SAME_LINE_HOLD=0 \
	fault_hold_bound:HOLD_PEND_BOUND=1 \
	fault_shared_egress:SHARED_EGRESS=1 \
	fault_one_context:NCTX=1 \
	fault_keep_answered:KEEP_AFTER_ANSWER=0,$(ANSWERS) \
	fault_host_grant:HOST_GRANT_ORDER=0,$(ANSWERS)

REDUCED_FAULTS = \
	fault_keep_answered2:KEEP_AFTER_ANSWER=0 \
	fault_host_grant2:HOST_GRANT_ORDER=0 \
	fault_one_context2:NCTX=1

# The pipeline runs keep one state of those that differ only in the naming
# of tracker entries.
PCHECK = SYMMETRY=exhaustive $(CHECK)

# Two tracker entries keep the runs with the pair reset within the time limit.
RESET = PAIR_RESET=1,NID=2

PIPELINE_FAULTS = \
	pfault_c3_occupies:C3_OCCUPIES=0 \
	pfault_c3_compare:C3_COMPARE=0 \
	pfault_c4_compare:C4_COMPARE=0 \
	pfault_mask:MASK_WRITTEN_WAY=0 \
	pfault_same_cycle:SAME_CYCLE_RELEASE=0 \
	pfault_rebind_admit:REBIND_AFTER_C4=0 \
	pfault_rebind_dropped:REBIND_DROPPED=1,$(RESET)

.PHONY: all messages contexts answers answers2 pipeline pipeline_reset \
	pfault_rebind_dropped faults faults2 clean

all: messages contexts answers pipeline pipeline_reset

messages:
	$(CHECK) messages.m messages pass

# One context is enough when the host keeps one snoop outstanding.
contexts:
	$(CHECK) messages.m contexts_limit pass NCTX=1 HOST_SNOOPS=1

# Keep one snoop open, and so one context, to stay within the time limit.
# answers2 runs two of each.
answers:
	$(CHECK) messages.m answers pass $(subst $(comma), ,$(ANSWERS))

# Keep one state of every set of states that differ only in the naming of
# links, lines or contexts, which no rule or check tells apart. The drain check
# runs on one thread for about half an hour, so this run is not part of all.
answers2:
	$(REDUCED) messages.m answers2 pass $(subst $(comma), ,$(ANSWERS2))

pipeline:
	$(PCHECK) pipeline.m pipeline pass

# Let a pair reset mark the request in C2 or C3, which is admitted as dropped.
pipeline_reset:
	$(PCHECK) pipeline.m pipeline_reset pass $(subst $(comma), ,$(RESET))

# Let a dropped request load the rebind register, as the 1.2 sources do.
pfault_rebind_dropped:
	$(PCHECK) pipeline.m pfault_rebind_dropped fail REBIND_DROPPED=1 $(subst $(comma), ,$(RESET))

# Run each model with one rule removed, and require every run to fail.
faults:
	@status=0; \
	for run in $(MESSAGE_FAULTS); do \
	  $(CHECK) messages.m $${run%%:*} fail $$(echo $${run#*:} | tr , ' ') || status=1; \
	done; \
	for run in $(PIPELINE_FAULTS); do \
	  $(PCHECK) pipeline.m $${run%%:*} fail $$(echo $${run#*:} | tr , ' ') || status=1; \
	done; \
	exit $$status

# Run answers2 with one rule removed, and require every run to fail.
faults2:
	@status=0; \
	for run in $(REDUCED_FAULTS); do \
	  $(REDUCED) messages.m $${run%%:*} fail $$(echo $(ANSWERS2),$${run#*:} | tr , ' ') || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)
