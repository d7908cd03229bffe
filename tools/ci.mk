EARLY_WORK = $(GRADE_BUILD)/early/sf_slice

.PHONY: early-top-synth

# The partitions stay black boxes, so the top's early check needs no partition layout.
early-top-synth: grade-constraints
	mkdir -p $(EARLY_WORK)
	gatesyn --top sf_slice $(foreach lib,$(TOP_SLOW_LIBS),--lib $(lib)) \
	  --blackbox sf_bank --blackbox sf_discovery \
	  --threads $(TOP_THREADS) $(foreach cell,$(TOP_DONT_USE),--dont-use '$(cell)') \
	  --sdc $(TOP_SDC) --sdc-dir /opt/signoff --same-polarity -o $(EARLY_WORK)/synth.v \
	  $(RTL_FILES.sf_slice) > $(EARLY_WORK)/synth.log 2>&1 || (tail -20 $(EARLY_WORK)/synth.log; false)
