# ECO 1 on release 1.0: the patched copy of the RTL, reference model and testbench
# use: make eco1-src; the layout stage is in tools/

ECO1 = $(ROOT)/build/eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = $(sort $(wildcard $(ROOT)/eco/*.patch))

.PHONY: eco1-src

# The copy is written beside the old one and only files whose content changed are replaced, so that the
# simulator and the synthesis stamps see the same dates for unchanged files.
eco1-src:
	rm -rf $(ECO1)/src.new && mkdir -p $(ECO1)/src.new $(ECO1_SRC)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(ECO1)/src.new/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO1)/src.new < $$patch || exit 1; \
	done
	! find $(ECO1)/src.new -name '*.rej' -o -name '*.orig' | grep .
	rsync -rc --delete $(ECO1)/src.new/ $(ECO1_SRC)/
	rm -rf $(ECO1)/src.new

# the ECO's layout, its whole sign-off run and the own checks on it
ECO1_LAYOUT = $(ROOT)/build/flow/orfs/results/asap7/vru/eco1
SIGNOFF_ECO1 = signoff run signoff/vru_eco1.toml

.PHONY: signoff-whole-eco1 checks-eco1

signoff-whole-eco1:
	$(SIGNOFF_ECO1) -j $(SIGNOFF_WHOLE_CORES) $(SIGNOFF_ARGS)

checks-eco1:
	$(MAKE) --no-print-directory -f $(ROOT)/scripts/checks.mk checks CHECK_RESULTS=$(ECO1_LAYOUT) \
	  CHECKS_BUILD=$(ROOT)/build/checks_eco1 RESET_X_RTL=$(ECO1_SRC)/rtl

# the cone search is seen to fail on a patched netlist that changes nothing: the released one given twice
.PHONY: eco1-bad-input
eco1-bad-input: synth finish
	mkdir -p $(ROOT)/build/eco1/bad
	@scripts/expect_fail.sh eco1-cones $(ROOT)/build/eco1/bad/eco_cones.log "FAIL eco_cones: no register changed" \
	  python3 flow/eco_cones.py --base $(RESULTS)/1_2_yosys.v --new $(RESULTS)/1_2_yosys.v --layout $(RESULTS)/6_final.v \
	  $(addprefix --lib ,$(SLOW_LIBS)) --work $(ROOT)/build/eco1/bad/cones.smt2 --plan $(ROOT)/build/eco1/bad/plan.tcl
