# RELEASE 2.1 MASKS
# Every layer of a level's release 2.1 GDS is compared with release 2.0's, flattened from the top cell,
# and the layers that differ are the masks that the ECO changes. Being metal-only, the ECO may change
# only the level's routing metals and the cuts between them.
BASE2_BUILD = build$(if $(GRADE),/$(GRADE))/base2
ECO2_BUILD = $(BASE2_BUILD)/eco2
MASK_RELEASE ?= $(BASE2_BUILD)/$(LEVEL)/final.gds
MASK_ECO ?= $(ECO2_BUILD)/$(LEVEL)/final.gds
MASK_REPORT = $(ECO2_BUILD)/$(LEVEL)/masks
MASK_JOBS ?= 4
MASK_TOP_METAL = $(shell sed -n "s/^export MAX_ROUTING_LAYER = M//p" flow/$(LEVEL)/config.mk)
MASK_ALLOWED ?= $(subst $(space),$(comma),$(addprefix M,$(shell seq 1 $(MASK_TOP_METAL))) \
  $(addprefix V,$(shell seq 1 $$(($(MASK_TOP_METAL) - 1)))))
MASK_DIFF = python3 scripts/mask_diff.py --top $(LEVEL) --jobs $(MASK_JOBS) \
  --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

.PHONY: mask-list mask-list-inputs mask-list-pass mask-list-bad

mask-list:
	mkdir -p $(dir $(MASK_REPORT))
	$(MASK_DIFF) $(MASK_RELEASE) $(MASK_ECO) --allowed "$(MASK_ALLOWED)" --text $(MASK_REPORT).txt --csv $(MASK_REPORT).csv

# MASK LIST TESTS
# Copies of the release's GDS: one written again under another library name with new dates, one with a
# wire on M3 and a cut on V2 added to the top cell, one with the top cell renamed and one cut short.
MASK_TESTS = $(ECO2_BUILD)/checks/masks_$(LEVEL)
MASK_READ = import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell();
MASK_COPY = $(MASK_READ) options = db.SaveLayoutOptions(); options.gds2_libname = "COPY"; \
  layout.write(sys.argv[2], options)
MASK_BOXES = $(MASK_READ) top.shapes(layout.layer(30, 0)).insert(db.DBox(20, 20, 20.072, 22)); \
  top.shapes(layout.layer(25, 0)).insert(db.DBox(20, 20, 20.072, 20.072)); layout.write(sys.argv[2])
MASK_RENAMED = $(MASK_READ) top.name = "renamed"; layout.write(sys.argv[2])

# Each case must end with exit status 1 and a FAIL line: $(1) names it, $(2) is its log, $(3) the inputs.
define mask_must_fail
	$(MASK_DIFF) $(3) > $(MASK_TESTS)/$(2).log 2>&1; status=$$?; grep -E '^(masks changed|FAIL)' $(MASK_TESTS)/$(2).log; \
	if [ $$status = 1 ] && grep -q '^FAIL: ' $(MASK_TESTS)/$(2).log; then echo "mask list fails on $(1), as it must"; \
	else echo "mask list did not fail on $(1)"; false; fi
endef

mask-list-inputs:
	mkdir -p $(MASK_TESTS)
	python3 -c '$(MASK_COPY)' $(MASK_RELEASE) $(MASK_TESTS)/copy.gds
	python3 -c '$(MASK_BOXES)' $(MASK_RELEASE) $(MASK_TESTS)/boxes.gds
	python3 -c '$(MASK_RENAMED)' $(MASK_RELEASE) $(MASK_TESTS)/renamed.gds
	head -c 100000 $(MASK_RELEASE) > $(MASK_TESTS)/short.gds
	! cmp -s $(MASK_RELEASE) $(MASK_TESTS)/copy.gds

# The copy must show no changed mask even where nothing may change, and the added shapes must show
# exactly M3 and V2 changed, which the level's list allows.
mask-list-pass: mask-list-inputs
	$(MASK_DIFF) $(MASK_RELEASE) $(MASK_TESTS)/copy.gds --allowed "" > $(MASK_TESTS)/copy.log
	grep -E '^masks changed: none$$' $(MASK_TESTS)/copy.log
	grep 'compared in' $(MASK_TESTS)/copy.log
	$(MASK_DIFF) $(MASK_RELEASE) $(MASK_TESTS)/boxes.gds --allowed "$(MASK_ALLOWED)" > $(MASK_TESTS)/boxes.log
	grep -E '^masks changed: V2 \(25/0\), M3 \(30/0\)$$' $(MASK_TESTS)/boxes.log
	grep -E '^(30/0|25/0) ' $(MASK_TESTS)/boxes.log
	grep 'compared in' $(MASK_TESTS)/boxes.log

mask-list-bad: mask-list-inputs
	$(call mask_must_fail,a missing file,missing,$(MASK_RELEASE) $(MASK_TESTS)/missing.gds)
	$(call mask_must_fail,a file that is no GDS,def,$(MASK_RELEASE) $(BASE2_BUILD)/$(LEVEL)/final.def)
	$(call mask_must_fail,a GDS cut short,short,$(MASK_RELEASE) $(MASK_TESTS)/short.gds)
	$(call mask_must_fail,a GDS without the top cell,renamed,$(MASK_RELEASE) $(MASK_TESTS)/renamed.gds)
	$(call mask_must_fail,a change to a layer outside the allowed list,boxes_m3,$(MASK_RELEASE) $(MASK_TESTS)/boxes.gds --allowed M3)

# USED SPARE TESTS
# A copy of the level's routed DEF in which spare_c00_inv_0 is used: its input moves from the tie net to
# the first signal net and its output drives a new net. Listed as it is, the copy must pass. It must fail
# with its pins listed the wrong way round, with the wrong cell, and with an empty list, which leaves the
# inverter an unused spare that is not as inserted. The untouched DEF must pass with the empty list.
SPARE_CASES = $(SPARE_BUILD)/used
SPARE_SIGNAL = $(shell awk '$$1 == "NETS" { nets = 1 } nets && $$1 == "-" && $$2 ~ /^_[0-9]+_$$/ { print $$2; exit }' $(SPARE_DEF))
SPARE_HEADER = instance,cell,function,pins

.PHONY: spare-used-inputs spare-report-used spare-report-used-bad

spare-used-inputs:
	mkdir -p $(SPARE_CASES)
	test -n "$(SPARE_SIGNAL)"
	awk -v net="$(SPARE_SIGNAL)" '$$1 == "NETS" { print "NETS", $$2 + 1, ";"; print "    - eco_test_y ( spare_c00_inv_0 Y ) + USE SIGNAL ;"; next } \
	  $$1 == "-" && $$2 == net { sub(/ \+ USE SIGNAL/, " ( spare_c00_inv_0 A ) + USE SIGNAL") } \
	  $$1 == "-" && $$2 == "spare_c00_tie_lo" { sub(/ \( spare_c00_inv_0 A \)/, "") } { print }' \
	  $(SPARE_DEF) > $(SPARE_CASES)/used.def
	grep -qE '^    - $(SPARE_SIGNAL) .*\( spare_c00_inv_0 A \)' $(SPARE_CASES)/used.def
	! grep -qE '^    - spare_c00_tie_lo .*\( spare_c00_inv_0 A \)' $(SPARE_CASES)/used.def
	echo "$(SPARE_HEADER)" > $(SPARE_CASES)/none.csv
	printf '%s\n' "$(SPARE_HEADER)" "spare_c00_inv_0,INVx1_ASAP7_75t_R,inverter,A=$(SPARE_SIGNAL);Y=eco_test_y" \
	  > $(SPARE_CASES)/listed.csv
	printf '%s\n' "$(SPARE_HEADER)" "spare_c00_inv_0,INVx1_ASAP7_75t_R,inverter,A=eco_test_y;Y=$(SPARE_SIGNAL)" \
	  > $(SPARE_CASES)/swapped.csv
	printf '%s\n' "$(SPARE_HEADER)" "spare_c00_inv_0,NAND2x1_ASAP7_75t_R,inverter,A=$(SPARE_SIGNAL);Y=eco_test_y" \
	  > $(SPARE_CASES)/cell.csv

spare-report-used: spare-used-inputs
	$(MAKE) --no-print-directory spare-report SPARE_USED=$(SPARE_CASES)/none.csv SPARE_LIST=$(SPARE_CASES)/untouched.csv
	head -1 $(SPARE_CASES)/untouched.csv
	test $$(grep -c ',no$$' $(SPARE_CASES)/untouched.csv) -eq $$(grep -c '^spare_' $(SPARE_CASES)/untouched.csv)
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(SPARE_CASES)/used.def SPARE_USED=$(SPARE_CASES)/listed.csv \
	  SPARE_LIST=$(SPARE_CASES)/used.csv
	grep ',yes$$' $(SPARE_CASES)/used.csv
	test $$(grep -c ',yes$$' $(SPARE_CASES)/used.csv) -eq 1

# $(1) names the case, $(2) is its used list.
define spare_must_fail
	if $(MAKE) --no-print-directory spare-report SPARE_DEF=$(SPARE_CASES)/used.def SPARE_USED=$(SPARE_CASES)/$(2).csv \
	  SPARE_LIST=$(SPARE_CASES)/$(2)_list.csv; then echo "spare report passed $(1)"; false; \
	else echo "spare report fails on $(1), as it must"; fi
endef

spare-report-used-bad: spare-used-inputs
	$(call spare_must_fail,a used spare connected otherwise than listed,swapped)
	$(call spare_must_fail,a used spare listed as another cell,cell)
	$(call spare_must_fail,an unused spare moved off its tie net,none)
