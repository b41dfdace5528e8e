# BASE DESIGN
# Nine 512x32 SRAMs, laid out at the 131.04 MHz grade and signed off at both.
DESIGN_FILE := design.json
BUILD := build
GRADES := 124.8 131.04
LAYOUT_GRADE ?= 131.04
SIGNOFF_CONFIGS := signoff/ilama_dpd.toml signoff/ilama_dpd_131.toml
PIN_LIST := flow/pins/release_1_1.pins
CORE_SIZE := 2093.76 1394.82

# SPARES
# Clusters placed since release 2.0
SPARES_CLUSTERS := 31

# RELEASES AND PINS
RELEASES := 5.1
PINS_REFERENCE := flow/pins/release_1_1.pins
PINS_OPTIONS :=

# OWN CHECKS
# The cell accounting holds the specification's bound of 7,800 buffers,
# inverters and delay cells, and of 6 buffer levels on scan_en and the
# dac_clk reset, at each make signoff.
SIGNOFF_OWN_EXTRA := cell-accounting
