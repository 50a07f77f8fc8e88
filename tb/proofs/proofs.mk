# Proofs for mutant survivors at their level's ports, and the lane's
# differential run against a sign-off mutant build

PROOF_BUILD ?= build/proofs
PROOF_MUTANTS := top3 top6 top6_revb peak29
# Mutated lane from the lane's sign-off mutant run (CI's function step)
LANE_MUTANTS ?= build/ci/function_dwe_lane/mutants
LANE_DIFF_BUILD ?= $(PROOF_BUILD)/lane_diff
LANE_DIFF_MUTANTS ?= 0 14 26 93 96 106 13 29
LANE_DIFF_SEEDS ?= 1 2 3

.PHONY: proofs proof-sources lane-diff lane-diff-m256

# Revision B's copy of top 6 is made from its patched sources
proof-sources: eco-src
	for mutant in $(PROOF_MUTANTS); do \
	  python3 tb/proofs/make_mutant.py $$mutant --out $(PROOF_BUILD)/src/$$mutant || exit 1; \
	done

# Every task as sby file and task name. The tasks that bend an interface
# rule expect to fail, and sby then exits 0. A cover task must reach every
# cover point.
PROOF_JOBS := frontend:top3 frontend:top3_free_host frontend:top3_cover regport:top6 regport:top6_fast_clk_reg \
	regport:top6_revb regport:top6_revb_fast_clk_reg \
	peak:peak29_inputs peak:peak29_cover peak:peak29_early_stream noise:peak29_noise noise:peak29_noise_free
PROOF_TASKS := $(foreach job,$(PROOF_JOBS),$(lastword $(subst :, ,$(job))))
proof_file = $(firstword $(subst :, ,$(filter %:$(1),$(PROOF_JOBS))))

# Each task is one solver process in its own folder, so they run side by
# side. The two register port proofs take minutes each and start first.
PROOF_CORES ?= 3
PROOF_FIRST := top6 top6_revb
PROOF_ORDER := $(PROOF_FIRST) $(filter-out $(PROOF_FIRST),$(PROOF_TASKS))

.PHONY: $(addprefix proof-,$(PROOF_TASKS))

# One task: its line of the summary and its exit status, read by proofs below
$(addprefix proof-,$(PROOF_TASKS)): proof-%:
	@mkdir -p $(PROOF_BUILD)
	@rm -f $(PROOF_BUILD)/$*.result $(PROOF_BUILD)/$*.status
	@start=$$(date +%s); \
	sby -f -d $(PROOF_BUILD)/$* tb/proofs/$(call proof_file,$*).sby $* > $(PROOF_BUILD)/$*.log 2>&1; \
	status=$$?; \
	printf '%-22s %-28s %5d s\n' $* "$$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' $(PROOF_BUILD)/$*.log | tail -n 1)" \
	  $$(( $$(date +%s) - start )) > $(PROOF_BUILD)/$*.result; \
	echo $$status > $(PROOF_BUILD)/$*.status

# Results in the order of PROOF_JOBS. A task that left no status failed.
proofs: proof-sources
	@rm -f $(foreach task,$(PROOF_TASKS),$(PROOF_BUILD)/$(task).result $(PROOF_BUILD)/$(task).status)
	-@$(MAKE) --no-print-directory -k -j $(PROOF_CORES) $(addprefix proof-,$(PROOF_ORDER))
	@failed=0; \
	for task in $(PROOF_TASKS); do \
	  if [ -f $(PROOF_BUILD)/$$task.status ]; then \
	    cat $(PROOF_BUILD)/$$task.result; \
	    [ "$$(cat $(PROOF_BUILD)/$$task.status)" = 0 ] || failed=1; \
	  else \
	    printf '%-22s no result\n' $$task; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

$(LANE_DIFF_BUILD)/obj/Vlane_diff_tb: tb/proofs/lane_diff_tb.sv $(LANE_TB_RTL_FILES) $(LANE_MUTANTS)/mutated.v
	mkdir -p $(LANE_DIFF_BUILD)
	sed 's/^module dwe_lane(/module dwe_lane_mutated(/' $(LANE_MUTANTS)/mutated.v > $(LANE_DIFF_BUILD)/dwe_lane_mutated.v
	verilator --binary --timing -j $(TB_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lane_diff_tb -Mdir $(LANE_DIFF_BUILD)/obj $(LANE_MUTANTS)/models.v $(LANE_TB_RTL_FILES) \
	  $(LANE_DIFF_BUILD)/dwe_lane_mutated.v tb/proofs/lane_diff_tb.sv

# Every run must end with a verdict. With no mutant the two lanes must agree,
# and the two mutants that the bench catches must be shown, so that a harness
# that compares nothing fails.
LANE_DIFF_SHOWN ?= 13 29

lane-diff: $(LANE_DIFF_BUILD)/obj/Vlane_diff_tb
	@failed=0; \
	for mutant in 999 $(LANE_DIFF_MUTANTS); do \
	  for seed in $(LANE_DIFF_SEEDS); do \
	    result=$$($< +signoff_mutant=$$mutant +seed=$$seed | grep -v '^-' | tr '\n' ' '); \
	    printf 'mutant %-4s seed %s  %s\n' $$mutant $$seed "$$result"; \
	    case "$$result" in *"MUTANT "*) ;; *) echo "  no verdict"; failed=1;; esac; \
	    if [ $$mutant = 999 ]; then \
	      case "$$result" in *"MUTANT NOT SHOWN"*) ;; *) echo "  the lanes differ with no mutant"; failed=1;; esac; \
	    fi; \
	    for shown in $(LANE_DIFF_SHOWN); do \
	      if [ $$mutant = $$shown ]; then \
	        case "$$result" in *"MUTANT SHOWN"*) ;; *) echo "  mutant $$mutant not shown"; failed=1;; esac; \
	      fi; \
	    done; \
	  done; \
	done; \
	exit $$failed

# The same run on the derivative M256's lane and its own mutant run
M256_LANE_MUTANTS ?= build/ci/function_dwe_lane_m256/mutants
M256_LANE_RTL_FILES = $(filter-out %_256x32.sv %_256x64.sv,$(sort $(wildcard $(M256_SRC)/rtl/common/*.sv))) \
	$(sort $(wildcard $(M256_SRC)/rtl/lane/*.sv))

lane-diff-m256: m256-src
	$(MAKE) --no-print-directory lane-diff LANE_MUTANTS=$(M256_LANE_MUTANTS) \
	  LANE_DIFF_BUILD=$(PROOF_BUILD)/lane_diff_m256 'LANE_TB_RTL_FILES=$(M256_LANE_RTL_FILES)'
