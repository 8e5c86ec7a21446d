# ------------------------------------------------------------------------
# vihuela_1100mhz.macros_full.toml    Macro power at full load, 1,100 MHz
# ------------------------------------------------------------------------

# Sign-off adds macro_mw to what the SRAM's Liberty gives it, which is at
# least 2.82 mW at 1 GHz (clock pin and leakage) for a read in every cycle,
# 3.10 mW at 1,100 MHz. The specification's SRAM model estimates 8 mW at
# 1 GHz, so 8.8 mW at 1,100 MHz, and 5.72 mW (1.1 times the 5.2 mW of
# 1 GHz) keeps every reading SRAM at or above it. Each tile counts with the
# power of the tile's own sign-off run at the grade, taken at full load.
[power]
macro_mw.fakeram7_256x256 = 5.72
