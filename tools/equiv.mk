# How the equivalence check calls its tools

EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 900

EQUIV_LAYOUT = laypnr -threads $(EQUIV_THREADS) -no_splash -exit

equiv_comma := ,
equiv_space := $(subst ,, )
equiv_join = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1)))

# $(call equiv_reference,TOP,LIBS,DROPPED_PORTS,REFERENCE,SOURCES): the RTL as the golden
equiv_reference = gatesyn ref --threads $(EQUIV_THREADS) --top $(1) $(addprefix --lib ,$(2)) \
                  $(addprefix --remove-port ,$(3)) --findings $(4).findings -o $(4) $(5)

# $(call equiv_job,TOP,LIBS,CLOCKS,HELD_INPUTS,JOB)
# The control rule is turned off at a level with more than one clock. With it
# on, the top found no answer in 5 minutes, against 10 seconds without.
equiv_job = sed -e "s|@TOP@|$(1)|" \
                -e "s|@LIBS@|$(call equiv_join,$(foreach f,$(2),'$(f)'))|" \
                -e "s|@CLOCKS@|$(call equiv_join,$(foreach c,$(3),'$(c)'))|" \
                -e "s|@HELD@|$(subst =,: ,$(call equiv_join,$(addsuffix =0,$(4))))|" \
                -e "s|@CONTROL_RULE@|$(if $(word 2,$(3)),off,on)|" \
                -e "s|@THREADS@|$(EQUIV_THREADS)|" \
                -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
                tools/equiv_job.yaml.in > $(5)

# $(call equiv_prove,FOLDER): passes on a proof alone. The check refuses a
# working folder behind a link and inputs inside it, so FOLDER must be a real
# path and the inputs lie in FOLDER/in. Any exit but 0 fails, including no
# answer within the budget.
equiv_prove = cd $(1) && { eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }; } && \
              grep -o 'Verdict: .*' eqcheck.log

# $(call equiv_refute,FOLDER): passes only where a difference is found
# (exit 1). A refused input or no answer fails here too.
equiv_refute = cd $(1) && { status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
               grep -o 'Verdict: .*' eqcheck.log; test $$status -eq 1; }
