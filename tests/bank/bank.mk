# Index bank unit test

BANK_BUILD ?= build/bank
BANK_CELLS := $(BANK_BUILD)/asap7_seq_lvt_cells.v
BANK_WAYS ?= 8 11 16
BANK_SEED ?= 1
BANK_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Rename the kit's sequential models to LVT
# The kit ships them for RVT only, and the LVT clock gate is the same
# circuit.
$(BANK_CELLS): $(BANK_KIT_CELLS)
	mkdir -p $(BANK_BUILD)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# Run every size, then fail if any run failed
.PHONY: test-bank
test-bank: $(BANK_CELLS)
	@status=0; \
	for ways in $(BANK_WAYS); do \
	  echo "test-bank: WAYS=$$ways seed=$(BANK_SEED)"; \
	  $(SIM) -F tests/bank/files.f $(BANK_CELLS) --top bank_tb -G WAYS=$$ways --seed $(BANK_SEED) +seed=$(BANK_SEED) || status=1; \
	done; \
	exit $$status
