# A0's own checks, scan shift and reset simulations on the A1 layout
A1_OWN_DIR    ?= $(BUILD)/own-a1
A1_PNR_DIR    ?= $(BUILD)/a1/pnr
A1_SPARE_USE  ?= $(A1_PNR_DIR)/a1_spares.csv
A0_SPARE_MAP  ?= $(BUILD)/scan/spares.csv

# The cells are A0's, so placement and floorplan come from A0 and the spare
# check reads A0's map, whose columns it requires. The A1 map is checked below.
A1_OWN_VARS = OWN_DIR=$(A1_OWN_DIR) FINAL_DEF=$(A1_PNR_DIR)/6_final.def \
  FINAL_SPEF=$(A1_PNR_DIR)/6_final.spef FINAL_NETLIST=$(A1_PNR_DIR)/6_final.v \
  PLACED_DEF=$(PNR_DIR)/3_place.def FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def \
  RESET_X_RTL="$$($(A1_QUERY) $(A1_JSON) '" ".join(d["files"])') sim/asap7_cells.sv sim/fakeram_256x64.sv" \
  RESET_X_NETLISTS="$(A1_SYNTH_DIR)/plu.v $(A1_PNR_DIR)/6_final.v" \
  SCAN_NETLIST=$(A1_PNR_DIR)/6_final.v SCAN_SIM_DIR=$(A1_OWN_DIR)/shift

A1_OWN_STEPS = a1-own-checks a1-own-scan a1-own-spare-map

.PHONY: a1-own a1-own-selftest $(A1_OWN_STEPS)

a1-own: a1-base a1-synth
	@mkdir -p $(A1_OWN_DIR); passed=0; failed=0; for step in $(A1_OWN_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(A1_OWN_DIR)/$$step.log 2>&1; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	  grep -E '^(PASS|FAIL|INFO|chain|own-checks:|spare map:|[0-9]+ passed)' $(A1_OWN_DIR)/$$step.log; \
	done; echo "a1-own: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

a1-own-checks:
	$(MAKE) --no-print-directory own-checks $(A1_OWN_VARS)

a1-own-scan:
	$(MAKE) --no-print-directory scan-shift $(A1_OWN_VARS)

# The A1 map must hold exactly A0's spares with their masters and clocks, and
# its count of each change must equal the count taken from the netlists.
spare_columns = awk -F, -v fields='$(1)' 'NR == 1 { for (i = 1; i <= NF; i++) column[$$i] = i; count = split(fields, wanted, " "); \
  for (k = 1; k <= count; k++) if (!(wanted[k] in column)) { print FILENAME ": no column " wanted[k] > "/dev/stderr"; exit 1 }; next } \
  { line = $$column[wanted[1]]; for (k = 2; k <= count; k++) line = line " " $$column[wanted[k]]; print line }' $(2)

a1-own-spare-map:
	test -f $(A1_SPARE_USE) -a -f $(A0_SPARE_MAP) || { echo "missing spare map: $(A1_SPARE_USE) or $(A0_SPARE_MAP)"; exit 1; }
	mkdir -p $(A1_OWN_DIR)
	diff <($(call spare_columns,name master clock,$(A0_SPARE_MAP)) | sort) \
	  <($(call spare_columns,name master clock,$(A1_SPARE_USE)) | sort) \
	  || { echo "FAIL spare map: A1's cells, masters or clocks differ from A0's"; exit 1; }
	$(MAKE) --no-print-directory a1-count > $(A1_OWN_DIR)/count.log 2>&1 || { cat $(A1_OWN_DIR)/count.log; exit 1; }
	$(call spare_columns,change,$(A1_SPARE_USE)) | grep -v '^unused$$' | sort | uniq -c \
	  | awk '{ count = $$1; sub(/^ *[0-9]+ /, ""); print $$0 ": " count }' > $(A1_OWN_DIR)/map_counts.txt
	sed -nE 's/^([^:]+): ([0-9]+) cells .*/\1: \2/p' $(A1_OWN_DIR)/count.log | sort > $(A1_OWN_DIR)/netlist_counts.txt
	test -s $(A1_OWN_DIR)/map_counts.txt
	diff $(A1_OWN_DIR)/map_counts.txt $(A1_OWN_DIR)/netlist_counts.txt \
	  || { echo "FAIL spare map: counts of the map (left) and of the netlists (right) differ"; exit 1; }
	@echo "spare map: $$(paste -sd ',' $(A1_OWN_DIR)/map_counts.txt | sed 's/,/, /g') of $$(tail -n +2 $(A1_SPARE_USE) | grep -c .) spares, as the netlists count them"

# one unused spare marked as used must fail the map's count
a1-own-selftest:
	mkdir -p $(A1_OWN_DIR)/selftest
	awk -F, -v OFS=, 'NR > 1 && $$NF == "unused" && !marked { $$NF = "write priority"; marked = 1 } { print }' \
	  $(A1_SPARE_USE) > $(A1_OWN_DIR)/selftest/a1_spares.csv
	if $(MAKE) --no-print-directory a1-own-spare-map A1_SPARE_USE=$(A1_OWN_DIR)/selftest/a1_spares.csv \
	  A1_OWN_DIR=$(A1_OWN_DIR)/selftest > $(A1_OWN_DIR)/selftest/spare_map.log 2>&1; then \
	  echo "a1-own-spare-map passed a map with an extra used spare"; exit 1; fi
	grep '^FAIL spare map: counts' $(A1_OWN_DIR)/selftest/spare_map.log
