# ------------------------------------------------------------------------
# vihuela.macros_idle.toml    Macro power of the top with no session
# ------------------------------------------------------------------------

# A disabled SRAM keeps only the 0.13 mW of leakage of its Liberty, so 0.4 mW
# keeps it at or above the 0.5 mW estimate of the SRAM model. Every tile's
# root gate is closed, which leaves its leakage (0.005 mW in its own run),
# taken here as 0.01 mW.
[power]
macro_mw.fakeram7_256x256 = 0.4
macro_mw.vihuela_tile     = 0.01
