# ============================================================================
# tools.mk : the tools that run each flow step
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis: gatesyn, with its own Tcl script
# ----------------------------------------------------------------------------
SYNTH_TOOL     := gatesyn
SYNTHESIZE      = $(SYNTH_TOOL) tools/synth.tcl

# ----------------------------------------------------------------------------
# Place and route: laypnr runs the OpenROAD stage scripts of flow/
# ----------------------------------------------------------------------------
PNR_TOOL       := laypnr
PLACE_ROUTE     = $(PNR_TOOL) -exit

# ----------------------------------------------------------------------------
# Pictures: OpenROAD's GUI renderer, which laypnr lacks
# ----------------------------------------------------------------------------
IMAGE_TOOL     := openroad
DRAW_IMAGE      = QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -exit

# ----------------------------------------------------------------------------
# Read-back of the hand-off views: OpenROAD's own timer and readers
# ----------------------------------------------------------------------------
TIMER_TOOL     := openroad
TIMER           = $(TIMER_TOOL) -exit

# ----------------------------------------------------------------------------
# GDS stream, seal ring and fill
# ----------------------------------------------------------------------------
LAYOUT_TOOL    := klayout
RUN_LAYOUT      = $(LAYOUT_TOOL) -zz -r
KIT_KLAYOUT     = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEAL_RING       = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(LAYOUT_TOOL) -n sg13g2 -zz \
                  -r $(KIT_KLAYOUT)/tech/scripts/sealring.py

# ----------------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------------
CHECK_LOG       = tools/check_log.sh
