# Release 2.3's layout settings with power recovery off, the database that
# the speed grade's analysis times at 160 MHz

source flow/lp_settings.tcl
unset recover_power_margin
