export DESIGN_NAME = zsic
export DESIGN_NICKNAME = zsic
# the partitions' memories are listed too, since slang checks every wrapper it is given
RAMS = fakeram7_2048x39 fakeram7_128x64 fakeram_256x64

# partitions and the PLL are linked later from their own views
export SYNTH_BLACKBOXES = zsic_basis zsic_lane zsic_pll

include $(dir $(DESIGN_CONFIG))../synth.mk
