# an ECO on a start layout with one cell moved, for eco-digest-bad-input: its first step must stop it
include Makefile

ECO_DIGEST_START ?= $(ROOT)/build/digest/eco_bad/results/base
$(eval $(call eco_source,digest_bad))
$(eval $(call eco_stages,digest_bad,synth,finish,$(RESULTS)/1_2_yosys.v,$(ECO_DIGEST_START),$(BASE_DIGEST)))
