# ------------------------------------------------------------------------
# vihuela.macros_full.toml    Macro power of the top at full load
# ------------------------------------------------------------------------

# Sign-off adds macro_mw to what the SRAM's Liberty gives it, which is at
# least 2.82 mW (clock pin and leakage) for a read in every cycle. 5.2 mW
# therefore keeps every reading SRAM at or above the 8 mW estimate of the
# specification's SRAM model. Each tile counts with the power of the tile's
# own sign-off run, which is taken at full load.
[power]
macro_mw.fakeram7_256x256 = 5.2
