# the clock gates never close in WFI, so every register's clock pin toggles with the core clock
set_power_activity -pins [concat [all_registers -clock_pins] [get_pins */GCLK]] -activity 2 -duty 0.5 \
  -clock core_clk
