export DESIGN_NAME = zsic_lane
export DESIGN_NICKNAME = zsic_lane
RAMS = fakeram7_128x64

include $(dir $(DESIGN_CONFIG))../synth.mk
