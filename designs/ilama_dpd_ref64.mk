# DERIVATIVE ILAMA_DPD_REF64
# The reference buffer in one 512x64 and one 512x16 SRAM, laid out and signed
# off at 124.8 MHz, on an outline of its own (Derivative ilama_dpd_ref64).
DESIGN_FILE := designs/ilama_dpd_ref64.json
BUILD := build/ref64
GRADES := 124.8
LAYOUT_GRADE ?= 124.8
SIGNOFF_CONFIGS := signoff/ilama_dpd_ref64.toml
PIN_LIST := flow/pins/ilama_dpd_ref64.pins
CORE_SIZE := 2043.84 1360.80

# PINS
# The base's pins moved onto this die by scripts/derive_pins.py (make
# derive-pins), which keeps each pin's edge and the order along it. The DAC
# pins keep their distance from the bank edge west of them, which moves from
# R1's east edge at 884.80 um to R0's at 796.00 um.
PIN_BASE_LIST := flow/pins/release_1_1.pins
PIN_DIE := 2066.88 1383.48
PIN_SOUTH_SHIFT := -88.80

# SPARES
# Clusters that the spare grid leaves on this floorplan
SPARES_CLUSTERS := 29

# RELEASES AND PINS
# The derived pin list holds the signal pins, so the supply pins of the
# abstract are compared with the final DEF alone.
RELEASES := 5.1
PINS_REFERENCE := $(PIN_LIST)
PINS_OPTIONS := --signals

# OWN CHECKS
# Cell accounting is reported without bounds, since the bound on buffers,
# inverters and delay cells is a target of the base alone.
SIGNOFF_OWN_EXTRA := cell-accounting
CELL_BOUNDS :=
