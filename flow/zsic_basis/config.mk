export DESIGN_NAME = zsic_basis
export DESIGN_NICKNAME = zsic_basis
RAMS = fakeram_256x64

include $(dir $(DESIGN_CONFIG))../synth.mk
