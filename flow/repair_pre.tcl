# Post-placement repair, before
# The stock step does not read DONT_USE_CELLS, so without this it sizes
# scan flops up to sg13g2_sdfrbpq_2.
set_dont_use $::env(DONT_USE_CELLS)
