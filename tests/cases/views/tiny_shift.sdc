create_clock -name clk_noc -period 8 [get_ports clk_noc]
create_clock -name clk_host -period 10
create_clock -name pclk -period 20
