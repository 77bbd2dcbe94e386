# ECOs on a released layout: the patched copy of the RTL, reference model and testbench, the whole sign-off
# run and the own checks of the ECO's layout; the layout stages are in tools/.
# An ECO named NAME keeps its patches in eco/NAME/, sets ECO_PATCHES.NAME (those of an ECO before it first),
# adds signoff/vru_NAME.toml, and is declared here by $(eval $(call eco_source,NAME)) and in tools/eco.mk.

# The copy is written beside the old one and only files whose content changed are replaced, so that the
# simulator and the synthesis stamps see the same dates for unchanged files.
# the patched copy: name
eco_copy = rm -rf $(ROOT)/build/$(1)/src.new && mkdir -p $(ROOT)/build/$(1)/src.new $(ROOT)/build/$(1)/src && \
  cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(ROOT)/build/$(1)/src.new/ && \
  for patch in $(ECO_PATCHES.$(1)); do \
    patch -p1 --no-backup-if-mismatch -s -d $(ROOT)/build/$(1)/src.new < $$patch || exit 1; \
  done && \
  ! find $(ROOT)/build/$(1)/src.new -name '*.rej' -o -name '*.orig' | grep . && \
  rsync -rc --delete $(ROOT)/build/$(1)/src.new/ $(ROOT)/build/$(1)/src/ && \
  rm -rf $(ROOT)/build/$(1)/src.new

# NAME-src is the copy that the layout stages take, after their start has been held to its digest;
# NAME-rtl is the same copy for the function checks, which need no layout
define eco_source
.PHONY: $(1)-src $(1)-rtl signoff-whole-$(1) checks-$(1)
$(1)-src:
	$$(call eco_copy,$(1))

$(1)-rtl:
	$$(call eco_copy,$(1))

SIGNOFF_$(1) = signoff run signoff/vru_$(1).toml

signoff-whole-$(1):
	$$(SIGNOFF_$(1)) -j $$(SIGNOFF_WHOLE_CORES) $$(SIGNOFF_ARGS)

checks-$(1):
	$$(MAKE) --no-print-directory -f $(ROOT)/scripts/checks.mk checks CHECK_RESULTS=$(ROOT)/build/flow/orfs/results/asap7/vru/$(1) \
	  CHECKS_BUILD=$(ROOT)/build/checks_$(1) RESET_X_RTL=$(ROOT)/build/$(1)/src/rtl \
	  $(if $(wildcard $(ROOT)/eco/$(1)/metal.csv),CHECK_SPARES_USED=$(ROOT)/eco/$(1)/metal.csv CHECK_SYNTH_NETLIST=$(RESULTS)/1_2_yosys.v)
endef

# ECO 3 (release 2.2): the map lock and revision 3, made in the metal layers of release 2.1's layout
ECO_PATCHES.eco3 = $(sort $(wildcard $(ROOT)/eco/eco3/*.patch))
$(eval $(call eco_source,eco3))

# the landing checks of its function: its RTL, testbench and mutants, beside release 2.1's
.PHONY: ci-function-eco3
ci-function-eco3: eco3-rtl
	$(SIGNOFF_eco3) --only lock,design,bench,mutants -j 3 --out build/signoff/ci_function_eco3

# the splice is seen to stop on a scratch layout with one cell moved, and on an edited layout that lost
# the wiring of a net that the change does not touch; the spare check on the ECO's layout without its
# edit list
METAL_BAD = $(ROOT)/build/metal_bad
ECO3_RESULTS = $(WORK_HOME)/results/asap7/vru/eco3
ECO3_CHANGES = $(WORK_HOME)/reports/asap7/vru/eco3/eco3_changes.txt

.PHONY: metal-eco-bad-input
metal-eco-bad-input: eco3-finish
	@rm -rf $(METAL_BAD); mkdir -p $(METAL_BAD); status=0; \
	python3 $(ROOT)/tests/cases/move_cell.py $(ECO3_RESULTS)/5_2_scratch.def $(METAL_BAD)/moved.def > /dev/null || exit 1; \
	$(ROOT)/scripts/expect_fail.sh splice-moved $(METAL_BAD)/moved.log "FAIL splice_wires: the components differ" \
	  python3 $(FLOW)/splice_wires.py --start $(RESULTS)/6_final.def --edited $(ECO3_RESULTS)/5_1_edited.def \
	  --scratch $(METAL_BAD)/moved.def --changes $(ECO3_CHANGES) --out $(METAL_BAD)/out.def || status=1; \
	python3 $(ROOT)/tests/cases/unroute_net.py $(ECO3_RESULTS)/5_1_edited.def $(METAL_BAD)/unrouted.def || exit 1; \
	$(ROOT)/scripts/expect_fail.sh splice-unrouted $(METAL_BAD)/unrouted.log "untouched nets differ from the start" \
	  python3 $(FLOW)/splice_wires.py --start $(RESULTS)/6_final.def --edited $(METAL_BAD)/unrouted.def \
	  --scratch $(ECO3_RESULTS)/5_2_scratch.def --changes $(ECO3_CHANGES) --out $(METAL_BAD)/out.def || status=1; \
	$(ROOT)/scripts/expect_fail.sh spares-unlisted $(METAL_BAD)/spares.log "has its D input untied" \
	  python3 $(ROOT)/scripts/spare_report.py --def $(ECO3_RESULTS)/6_final.def --netlist $(RESULTS)/1_2_yosys.v || status=1; \
	rm -f $(METAL_BAD)/*.def; exit $$status

# the cone search is seen to fail on a patched netlist that changes nothing: the released one given twice
.PHONY: eco-bad-input
eco-bad-input: synth finish
	mkdir -p $(ROOT)/build/eco_bad
	@scripts/expect_fail.sh eco-cones $(ROOT)/build/eco_bad/eco_cones.log "FAIL eco_cones: no register changed" \
	  python3 flow/eco_cones.py --base $(RESULTS)/1_2_yosys.v --new $(RESULTS)/1_2_yosys.v --layout $(RESULTS)/6_final.v \
	  $(addprefix --lib ,$(SLOW_LIBS)) --prefix eco_ --work $(ROOT)/build/eco_bad/cones.smt2 --plan $(ROOT)/build/eco_bad/plan.tcl

# base layers: the digest of a release's final layout, which a rebuilt layout and every ECO's start must match
BASE_DIGEST ?= $(ROOT)/runs/base_layers_2_1.digest
BASE_DIGEST_DEF ?= $(RESULTS)/6_final.def
BASE_DIGEST_LOGS ?= $(LOGS)
BASE_DIGEST_BUILD ?= $(ROOT)/build/digest

# a final DEF against a digest: DEF, digest, logs folder of the build that wrote the DEF
base_digest_check = python3 $(ROOT)/scripts/base_digest.py check --def $(1) --digest $(2) $(call tool_versions,$(3))

.PHONY: base-digest base-digest-check base-digest-bad-input
base-digest:
	python3 $(ROOT)/scripts/base_digest.py write --def $(BASE_DIGEST_DEF) --out $(BASE_DIGEST) \
	  $(call tool_versions,$(BASE_DIGEST_LOGS))

base-digest-check:
	$(call base_digest_check,$(BASE_DIGEST_DEF),$(BASE_DIGEST),$(BASE_DIGEST_LOGS))

# the check against the final layout's own digest, on a copy with one cell moved one site and on a DEF
# that is not there
base-digest-bad-input:
	@mkdir -p $(BASE_DIGEST_BUILD); status=0; \
	python3 $(ROOT)/scripts/base_digest.py write --def $(BASE_DIGEST_DEF) --out $(BASE_DIGEST_BUILD)/layout.digest \
	  $(call tool_versions,$(BASE_DIGEST_LOGS)) || exit 1; \
	$(call base_digest_check,$(BASE_DIGEST_DEF),$(BASE_DIGEST_BUILD)/layout.digest,$(BASE_DIGEST_LOGS)) || exit 1; \
	cell=$$(python3 $(ROOT)/tests/cases/move_cell.py $(BASE_DIGEST_DEF) $(BASE_DIGEST_BUILD)/moved.def) || exit 1; \
	$(ROOT)/scripts/expect_fail.sh base-digest $(BASE_DIGEST_BUILD)/moved.log "1 instance differs" \
	  $(call base_digest_check,$(BASE_DIGEST_BUILD)/moved.def,$(BASE_DIGEST_BUILD)/layout.digest,$(BASE_DIGEST_LOGS)) || status=1; \
	grep -F "  $$cell: digest" $(BASE_DIGEST_BUILD)/moved.log || { echo "base-digest: the moved cell $$cell is not named"; status=1; }; \
	rm -f $(BASE_DIGEST_BUILD)/moved.def; \
	$(ROOT)/scripts/expect_fail.sh base-digest-unreadable $(BASE_DIGEST_BUILD)/unreadable.log "cannot read" \
	  $(call base_digest_check,$(BASE_DIGEST_BUILD)/absent.def,$(BASE_DIGEST_BUILD)/layout.digest,$(BASE_DIGEST_LOGS)) || status=1; \
	exit $$status

# an ECO's first step on a start layout with one cell moved, without a rebuild: the ECO declared in
# tests/cases must stop there, before its patched copy is written
ECO_DIGEST_BAD = $(BASE_DIGEST_BUILD)/eco_bad

.PHONY: eco-digest-bad-input
eco-digest-bad-input:
	@rm -rf $(ECO_DIGEST_BAD) $(ROOT)/build/digest_bad; mkdir -p $(ECO_DIGEST_BAD)/results/base $(ECO_DIGEST_BAD)/logs; \
	ln -s $(BASE_DIGEST_LOGS) $(ECO_DIGEST_BAD)/logs/base; status=0; \
	$(call base_digest_check,$(BASE_DIGEST_DEF),$(BASE_DIGEST),$(BASE_DIGEST_LOGS)) || exit 1; \
	cell=$$(python3 $(ROOT)/tests/cases/move_cell.py $(BASE_DIGEST_DEF) $(ECO_DIGEST_BAD)/results/base/6_final.def) || exit 1; \
	$(ROOT)/scripts/expect_fail.sh eco-digest $(ECO_DIGEST_BAD)/eco.log "1 instance differs" \
	  $(MAKE) --no-print-directory -C $(ROOT) -f tests/cases/eco_digest_bad.mk -o $(STAMPS)/finish.key \
	  ECO_DIGEST_START=$(ECO_DIGEST_BAD)/results/base digest_bad-src || status=1; \
	grep -F "  $$cell: digest" $(ECO_DIGEST_BAD)/eco.log || { echo "eco-digest: the moved cell $$cell is not named"; status=1; }; \
	test ! -e $(ROOT)/build/digest_bad || { echo "eco-digest: the ECO went on past its first step"; status=1; }; \
	rm -f $(ECO_DIGEST_BAD)/results/base/6_final.def; exit $$status

# slack through every net that ECO 3 touches, at SS and FF, on release 2.1 before the change and on ECO 3's
# layout, each with the parasitics of its own sign-off timing run (signoff run ... --only slack)
ECO3_JOINS = $(ROOT)/build/eco3_joins
ECO3_BASE_PARASITICS ?= $(ROOT)/build/signoff/base_slack/parasitics
ECO3_PARASITICS ?= $(ROOT)/build/signoff/eco3_slack/parasitics

# layout label, results, corner, parasitics folder
eco3_join_run = JOIN_LEFS='$(CHECK_LEFS)' JOIN_LIBS='$(call check_libs,$(3))' JOIN_DEF=$(2)/6_final.def \
  JOIN_SPEF=$(4)/$(3).spef JOIN_SDC=$(ROOT)/constraints/vru_func.sdc JOIN_CORNER=$(3) JOIN_NETS="$$nets" \
  JOIN_OUT=$(ECO3_JOINS)/$(1)_$(3).csv openroad -exit -no_init -threads 2 $(FLOW)/report_joins.tcl \
  > $(ECO3_JOINS)/$(1)_$(3).log 2>&1 || { tail -5 $(ECO3_JOINS)/$(1)_$(3).log; exit 1; }; \
  grep -q '^report_joins:' $(ECO3_JOINS)/$(1)_$(3).log

.PHONY: eco3-joins
eco3-joins: eco3-layout
	@mkdir -p $(ECO3_JOINS); nets=$$(awk '$$1 == "touched" {print $$2}' $(ECO3_CHANGES)); \
	test -n "$$nets" || { echo "eco3-joins: no touched net in $(ECO3_CHANGES)"; exit 1; }; \
	$(call eco3_join_run,release_2_1,$(RESULTS),SS,$(ECO3_BASE_PARASITICS)); \
	$(call eco3_join_run,release_2_1,$(RESULTS),FF,$(ECO3_BASE_PARASITICS)); \
	$(call eco3_join_run,eco3,$(ECO3_RESULTS),SS,$(ECO3_PARASITICS)); \
	$(call eco3_join_run,eco3,$(ECO3_RESULTS),FF,$(ECO3_PARASITICS)); \
	cat $(ECO3_JOINS)/*.csv

# the nets that ECO 3 touches, with wires, and the cells that it rewires over the layout
.PHONY: eco3-picture
eco3-picture: eco3-layout
	nets=$$(awk '$$1 == "touched" {print $$2}' $(ECO3_CHANGES)); \
	cells=$$(awk '$$1 == "rewired" {sub("/[^/]*$$", "", $$2); print $$2}' $(ECO3_CHANGES) | sort -u); \
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO3_RESULTS)/6_final.def PICTURE_NETS="$$nets" \
	PICTURE_CELLS="$$cells" PICTURE_FILE=$(ROOT)/build/eco3_picture.jpg openroad -exit -no_init $(FLOW)/eco_picture.tcl \
	> $(ROOT)/build/eco3_picture.log 2>&1 || { tail -5 $(ROOT)/build/eco3_picture.log; exit 1; }
	ls -l $(ROOT)/build/eco3_picture.jpg

# ECO 3's generated cases, written by the reference model's generator of the patched copy
.PHONY: eco3-cases
eco3-cases: eco3-src
	python3 $(ROOT)/build/eco3/src/model/gen_cases.py --out $(ROOT)/tests/cases --case eco3_map_lock
