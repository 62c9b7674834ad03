# Top settings of the 1.2 GHz grade, read after the base's

# Core clock period in ps, which the constraints read as CORE_PERIOD
set core_period 833
set ::env(CORE_PERIOD) $core_period
