# clocks at the pins of the liberty models
set core_period 11.614

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# the models carry dac_clk as an output of the falling core_clk edges that toggle its divider, so it is generated
# on the pin with the edges of dac_clk_div; the timer traces its latency through those arcs only while both clocks
# are propagated
create_generated_clock -name dac_clk -source [get_ports core_clk] -edges {2 4 6} [get_ports dac_clk]

# feedback adc clock, asynchronous to core_clk
create_clock -name adc_dco -period 46.458 [get_ports adc_dco]

set_propagated_clock [all_clocks]
