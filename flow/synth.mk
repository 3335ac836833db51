export PLATFORM = asap7
export CORNER = WC

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# the stock full-adder map and abc's premapping gave slow multipliers at 1 GHz
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# the first flavour gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

RAM_DIR = $(PLATFORM_DIR)
export ADDITIONAL_LEFS += $(foreach ram,$(RAMS),$(RAM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS += $(foreach ram,$(RAMS),$(RAM_DIR)/lib/NLDM/$(ram).lib)
