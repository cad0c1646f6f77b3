# ----------------------------------------------------------------------------
# asap7.toml: technology set-up settings for ASAP7
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- kit
[kit]
platform    = "asap7"                     # under $FLOW_HOME/platforms
tech_lef    = "lef/asap7_tech_1x_201209.lef"
cell_lef    = "lef/asap7sc7p5t_28_{tag}_1x_220121a.lef"
cell_gds    = "gds/asap7sc7p5t_28_{tag}_220121a.gds"
cell_suffix = "_ASAP7_75t_{tag}"
liberty     = "lib/NLDM/asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib{gz}"
site        = "asap7sc7p5t"

# Main flavour first: it gives the flops, ties, taps and the clock tree.
[flavours]
LVT  = "L"
RVT  = "R"
SLVT = "SL"

# Library groups and the date in their file names
[groups]
AO     = "211120"
INVBUF = "220122"
OA     = "211120"
SIMPLE = "211120"
SEQ    = "220123"

[corners]
SS = "slow"
TT = "typical"
FF = "fast"

# Views of the kit's SRAM macros. A block names its own macros in its flow
# settings. The fakeram views are typical only, so every corner takes the
# same file.
[macro_views]
lef     = "lef/{name}.lef"
liberty = "lib/NLDM/{name}.lib"

# ---------------------------------------------------------------- cell lists
# Patterns match the kit's cell names without the flavour suffix.
[lists]
dont_use = [
    "*x1p*",                            # weak half-size cells crowd the pins
    "*xp*",
    "DFFHQx4",                          # no scan twin
    "DFFLQx4",
]
dont_use_keep = ["HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"]

# Synthesis also leaves scan flops to the scan swap, clock gates to the
# wrappers, and delay cells to hold repair.
synthesis_dont_use = ["SDF*", "ICG*", "HB*", "DECAP*", "FILLER*", "TAPCELL*"]

clock_tree = ["BUFx4", "BUFx8", "BUFx12", "BUFx16f", "BUFx24", "CKINVDCx*"]
clock_tree_flavours = ["LVT"]

hold = ["HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67", "BUFx2"]
hold_flavours = ["RVT"]

tie_high = "TIEHIx1"
tie_low  = "TIELOx1"
tap      = "TAPCELL"
fill     = ["FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
