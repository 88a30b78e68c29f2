A1_SYNTH_DIR  ?= $(BUILD)/syn-a1
A1_EQ_DIR     ?= $(BUILD)/eqcheck-a1
A1_NETLIST    ?= $(BUILD)/a1/pnr/6_final.v
A1_ECO_REPORT ?= $(BUILD)/a1/pnr/6_final.rpt
A1_SYNTH_VARS  = SYNTH_DESIGN=designs/plu_a1.json SYNTH_DIR=$(A1_SYNTH_DIR) THREADS=$(THREADS)

.PHONY: a1-synth a1-equivalence a1-equivalence-synth a1-equivalence-selftest

# A1 RTL through the same synthesis script as A0
a1-synth: a1-rtl
	$(MAKE) --no-print-directory synth $(A1_SYNTH_VARS)

# eqcheck pairs registers by name before behaviour, and with the eight A1 registers
# on spare flops it finds no pairing at all (exit 2). The copy that it reads gives each
# used spare flop the name of its register in the resynthesized A1 netlist, taken from
# the layout change's report. Names only guide the search, and the proof leaves registers free.
define a1_named_netlist
perl -e 'my ($$report, $$synth, $$netlist) = @ARGV; \
  open my $$in, "<", $$report or die "$$report: $$!\n"; my %register; \
  while (<$$in>) { $$register{$$3} = $$2 if /^(force|status)\s+(eco_[^\$$\s]+)\S*\s+\S+\s+->\s+(spare_\S+)/ } \
  die "$$report names no register on a spare flop\n" unless %register; \
  local $$/; open $$in, "<", $$synth or die "$$synth: $$!\n"; my @cells = <$$in> =~ /^\s*\w+\s+\\(\S+)\s+\(/mg; \
  open $$in, "<", $$netlist or die "$$netlist: $$!\n"; my $$text = <$$in>; \
  for my $$spare (sort keys %register) { \
    my @names = grep { /(^|\.)\Q$$register{$$spare}\E\$$/ } @cells; \
    die "$$register{$$spare}: " . @names . " registers in $$synth\n" unless @names == 1; \
    my $$count = $$text =~ s/(\s)\Q$$spare\E(\s+\()/$$1\\$$names[0] $$2/g; \
    die "$$spare: $$count instances in $$netlist\n" unless $$count == 1; \
    print STDERR "$$spare as $$names[0]\n" } \
  print $$text' $(A1_ECO_REPORT) $(A1_SYNTH_DIR)/plu.v $(1) > $(2)
endef

a1-equivalence: a1-base a1-synth
	test -f $(A1_NETLIST) -a -f $(A1_ECO_REPORT) || { echo "no A1 layout netlist or report: $(A1_NETLIST), $(A1_ECO_REPORT)"; exit 1; }
	mkdir -p $(A1_EQ_DIR)
	@$(call a1_named_netlist,$(A1_NETLIST),$(A1_EQ_DIR)/final_named.v)
	$(MAKE) --no-print-directory -o $(A1_EQ_DIR)/final_named.v equivalence $(A1_SYNTH_VARS) \
	  EQ_NETLIST=$(A1_EQ_DIR)/final_named.v EQ_DIR=$(A1_EQ_DIR)/final

a1-equivalence-synth: a1-synth
	$(MAKE) --no-print-directory equivalence $(A1_SYNTH_VARS) EQ_DIR=$(A1_EQ_DIR)/synth

# A0's final netlist lacks the A1 logic, so with the same names it must be found not equivalent (exit 1)
a1-equivalence-selftest: a1-synth
	test -f $(PNR_DIR)/6_final.v -a -f $(A1_ECO_REPORT) || { echo "no A0 layout netlist or A1 report: $(PNR_DIR)/6_final.v, $(A1_ECO_REPORT)"; exit 1; }
	mkdir -p $(A1_EQ_DIR)
	@$(call a1_named_netlist,$(PNR_DIR)/6_final.v,$(A1_EQ_DIR)/a0_named.v)
	$(MAKE) --no-print-directory -o $(A1_EQ_DIR)/a0_named.v equivalence $(A1_SYNTH_VARS) \
	  EQ_NETLIST=$(A1_EQ_DIR)/a0_named.v EQ_DIR=$(A1_EQ_DIR)/selftest > $(A1_EQ_DIR)/selftest.log 2>&1; \
	  status=$$?; tail -4 $(A1_EQ_DIR)/selftest.log; \
	  if [ $$status -eq 0 ]; then echo "A0's netlist was proved equal to the A1 RTL"; exit 1; fi; \
	  grep -q 'equivalence check exit 1$$' $(A1_EQ_DIR)/selftest.log \
	  || { echo "no verdict of not equivalent"; exit 1; }
