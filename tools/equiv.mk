# Equivalence commands for the Makefile

EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800

# synthesize_stages REV: the synthesis of REV again, into BUILD/eq/REV, keeping the stages that guide eqcheck
synthesize_stages = $(SYNTHESIZE) rev=$(1) files=$(call file_list,$(1)) sdc=$(SDC) out=$(BUILD)/eq/$(1)/synth threads=$(EQUIV_THREADS) stages=$(BUILD)/eq/$(1)/in/stages $(if $(G),groups=$(G)) $(if $(LEAK_PRICE),leak_price=$(LEAK_PRICE))

# equiv_stages REV: the file that gatesyn writes last into the stages folder
equiv_stages = $(BUILD)/eq/$(1)/in/stages/hints.lec

# equivalence REV NETLIST JOB: eqcheck proves NETLIST equal to the RTL of REV, in BUILD/eq/REV
equivalence = tools/equiv.sh $(1) $(call file_list,$(1)) $(2) $(BUILD)/eq/$(1) $(3) $(EQUIV_THREADS) $(EQUIV_BUDGET_S) $(G)
