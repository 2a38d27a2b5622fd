# Murphi protocol models, run outside CI
MODEL_OUT := $(BUILD)/model/murphi
MODEL_RUNS := one_flow two_flows pipeline pipeline_drain slot_reset slot_reset_hold
MODEL_LIMIT ?= 300
MODEL_THREADS ?= 4

.PHONY: model model-mutants FORCE
model: $(MODEL_RUNS:%=$(MODEL_OUT)/%.pass)

# Each run is written out as its own model file, and the file is replaced
# only when its content changes, so a touched source alone rebuilds nothing.
# The last line records the deadlock mode, which is part of the run.
define model_source
	mkdir -p $(@D)
	{ $(1); echo "-- deadlock detection: $(2)"; } > $@.tmp
	cmp -s $@.tmp $@ || mv $@.tmp $@
	rm -f $@.tmp
endef

$(MODEL_OUT)/one_flow.m: FORCE
	$(call model_source,cat model/link_framing.m,off)

# Two flows need a smaller link to finish in time. The liveness property
# is dropped there and a stuck state counts as a deadlock instead.
$(MODEL_OUT)/two_flows.m: FORCE
	$(call model_source,sed -e 's/^  NF: 1;/  NF: 2;/; s/^  QCAP: 2;/  QCAP: 1;/; s/^  LOSSES: 2;/  LOSSES: 1;/; s/^  WSTEP: 2;/  WSTEP: 4;/' -e '/^liveness/$(COMMA)/;$$/d' model/link_framing.m,stuck)

# The pipeline with its full budgets is checked for safety alone. Whether
# it drains is checked with two spans and two dispatches, because the
# liveness pass of the full model takes far longer than five minutes.
$(MODEL_OUT)/pipeline.m: FORCE
	$(call model_source,sed -e '/^liveness/$(COMMA)$$d' model/flow_pipeline.m,off)

$(MODEL_OUT)/pipeline_drain.m: FORCE
	$(call pipeline_run,SPANS=2 DISPATCHES=2,off)

# The slot reset runs set up flow 0 with an AES-GCM key while flow 1 sends
# records, and raise one io_clk reset. Without the testbench's hold the
# first result always reaches the pipeline before the retried prep, so the
# tag rules are checked in slot_reset_hold, which has one record instead.
SLOT_RESET := NEW_FLOWS=1 RESETS=1 RESTARTS=0 WINDOWS=0

$(MODEL_OUT)/slot_reset.m: FORCE
	$(call pipeline_run,$(SLOT_RESET) SPANS=2 DISPATCHES=2 EDGE0=4,off)

$(MODEL_OUT)/slot_reset_hold.m: FORCE
	$(call pipeline_run,$(SLOT_RESET) SPANS=1 DISPATCHES=1 HOLD_RESULTS=true,off)

COMMA := ,

# A pipeline run sets constants of the committed model by name, and fails
# when one of them is not found.
define pipeline_run
	$(call model_source,sed $(foreach c,$(1),-e 's/^\(  $(firstword $(subst =, ,$(c))): *\)[^;]*;/\1$(lastword $(subst =, ,$(c)));/') model/flow_pipeline.m,$(2))
	for c in $(1); do grep -q "^  $${c%%=*}: *$${c#*=};" $@ || { echo "$@: no constant $${c%%=*}"; rm -f $@; exit 1; }; done
endef

.PRECIOUS: $(MODEL_OUT)/%.c $(MODEL_OUT)/%.bin

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection $$(sed -n 's/^-- deadlock detection: //p' $<) --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A run fails when it finds an error, when it does not finish in
# MODEL_LIMIT seconds, or when the verifier does not say it passed.
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.bin
	rm -f $@
	timeout $(MODEL_LIMIT) $< > $(MODEL_OUT)/$*.log 2>&1 || { tail -30 $(MODEL_OUT)/$*.log; echo "model $*: failed or timed out"; exit 1; }
	grep -q "No error found" $(MODEL_OUT)/$*.log || { tail -30 $(MODEL_OUT)/$*.log; echo "model $*: no pass reported"; exit 1; }
	grep -E "states, .* rules fired" $(MODEL_OUT)/$*.log | tee $@

# Every rule switch flipped alone must make its model fail. A mutant names
# a model file or a derived run. CHECK_PREP_TAG of link_framing is left
# out, because with the install hold that model cannot make a key
# preparation stale (see model/README.rst).
MODEL_MUTANTS := \
  link_framing:LEAVE_NEEDS_NEW_PEER:false:true \
  link_framing:REPEAT_IS_NEW:false:true \
  link_framing:CHECK_JOB_EPOCH:true:false \
  link_framing:REFUSE_BUSY_PENDING:true:false \
  link_framing:DROP_PENDING_AT_LOSS:true:false \
  link_framing:HOLD_INSTALL_FOR_PREP:true:false \
  flow_pipeline:STALL_ON_WRITE:true:false \
  flow_pipeline:JOB_EPOCH_FROM_ROW:true:false \
  flow_pipeline:RESUME_DRAINED:true:false \
  flow_pipeline:INSTALL_WAITS:true:false \
  flow_pipeline:LATE_DISPATCH_FIRST:true:false \
  flow_pipeline:CLAIM_PAST_LONG_TAKE:true:false \
  flow_pipeline:RQ:2:1 \
  flow_pipeline:DROP_STALE_EVENTS:true:false \
  slot_reset:RETRY_CUT_PREP:true:false \
  slot_reset:CUT_AFTER_TAKE:true:false \
  slot_reset:EMPTY_ARRIVALS:true:false \
  slot_reset_hold:RETRY_NEXT_TAG:true:false \
  slot_reset_hold:CHECK_PREP_TAG:true:false

model-mutants: $(MODEL_OUT)/slot_reset.m $(MODEL_OUT)/slot_reset_hold.m
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	mkdir -p $(MODEL_OUT)/mutants
	status=0; for m in $(MODEL_MUTANTS); do \
	  IFS=: read file name good bad <<< "$$m"; \
	  source=model/$$file.m; mode=off; \
	  if [ ! -f $$source ]; then source=$(MODEL_OUT)/$$file.m; mode=$$(sed -n 's/^-- deadlock detection: //p' $$source); fi; \
	  dir=$(MODEL_OUT)/mutants/$$file.$$name; mkdir -p $$dir; \
	  sed "s/^\(  $$name: *\)$$good;/\1$$bad;/" $$source > $$dir/m.m; \
	  if cmp -s $$dir/m.m $$source; then echo "$$name: switch not found"; status=1; continue; fi; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection $$mode --output $$dir/m.c $$dir/m.m >/dev/null && \
	  gcc -O2 -mcx16 -o $$dir/m $$dir/m.c -lpthread || { status=1; continue; }; \
	  timeout $(MODEL_LIMIT) $$dir/m > $$dir/log 2>&1; \
	  if grep -q "error(s) found" $$dir/log; then \
	    echo "$$file $$name=$$bad: caught, $$( { grep -A2 'error trace for' $$dir/log | tail -1; grep -m1 'violated' $$dir/log; } | sed 's/^[[:space:]]*//')"; \
	  else echo "$$file $$name=$$bad: NOT caught"; status=1; fi; \
	done; exit $$status
