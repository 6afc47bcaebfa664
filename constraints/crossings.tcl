# ============================================================================
# crossings.tcl : clock domain crossings and asynchronous resets
# ============================================================================

# CTRL.ENABLE, CTRL.ERROR_CLEAR and the status request cross from cfg_clk to
# clk through two-flip-flop synchronizers. The clocks are asynchronous, so
# only a bound of one core period is kept on the launch-to-first-stage wire,
# and hold is not checked across.
set_max_delay 943 -ignore_clock_latency -from $config_launch -to [found clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from $config_launch -to [found clocks clk]

# The status word crosses from clk to cfg_clk under a four-phase handshake.
# It is loaded at the edge at which the acknowledge rises and then held, the
# acknowledge reaches cfg_clk through a two-flip-flop synchronizer, and the
# word is copied only after it. The bound keeps the word's skew and the
# acknowledge's first stage within one core period.
set_max_delay 943 -ignore_clock_latency -from $core_launch -to [found clocks cfg_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from $core_launch -to [found clocks cfg_clk]

# rst_n is asynchronous and enters the core reset synchronizer and the
# CORE_RESET status synchronizer only, so it keeps a one-period bound. The
# input delay of 0 only gives the port its clock, and the bound replaces
# the period check.
set_input_delay {*}$core 0 [inputs rst_n]
# Bound on the asynchronous core reset into its synchronizers
set_max_delay 943 -ignore_clock_latency -from [found ports rst_n]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [found ports rst_n]

# cfg_rst_n is asynchronous and enters the configuration reset synchronizer
# only. The input delay of 0 only gives the port its clock.
set_input_delay {*}$config 0 [inputs cfg_rst_n]
# The same bound of one core period as rst_n, well inside a cfg_clk period
set_max_delay 943 -ignore_clock_latency -from [found ports cfg_rst_n]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [found ports cfg_rst_n]
