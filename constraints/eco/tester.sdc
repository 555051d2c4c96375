# Tester budgets of release 1.2 at the 20 MHz scan clock (shift and capture)

source constraints/tester.sdc

# SPI frame clear
# The clear of the SPI shift logic is rst_n && (test_mode || !spi_cs_n), so
# with test_mode held at 1 it follows rst_n alone. The gate that forms it
# reads rst_n on two inputs, and case analysis cannot see that spi_cs_n is
# masked, so its removal would be timed against a path that never switches.
set_false_path -from [get_ports spi_cs_n] -to [get_pins u_core.u_spi_slave.*/RESET_B]
