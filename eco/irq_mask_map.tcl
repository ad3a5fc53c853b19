# IRQ_MASK on spare cells of release 1.3's base top. Two clusters beside the
# AXI registers take the change: CLUSTER holds the axi_clk flip-flop that
# becomes MASK_ALL, NEIGHBOUR lends one NAND2 and its multiplexer. Every
# spare pin that changes is named below with the net that it joins.
set cluster spare12
set neighbour spare10

# BASE NETS
# Nets of the base are found by the pins that they reach, and each pin's
# cell is checked, so that a base other than the one mapped here stops the
# change instead of miswiring it.
proc net_at {inst pin master} {
  set found [eco_find_inst $inst]
  if {[[$found getMaster] getName] ne $master} {
    eco_fail "$inst is [[$found getMaster] getName], not $master"
  }
  set net [[eco_find_pin $found $pin] getNet]
  if {$net eq "NULL"} {
    eco_fail "$inst/$pin is on no net"
  }
  return [$net getName]
}

# Input pins of one base cell on a base net.
proc pins_on {net inst} {
  set pins {}
  foreach iterm [[eco_find_net $net] getITerms] {
    if {[[$iterm getInst] getName] eq $inst && [$iterm isInputSignal]} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  if {$pins eq ""} {
    eco_fail "$inst has no input on $net"
  }
  return $pins
}

set address(0) [net_at {u_axi_regs.req_addr[0]$_DFFE_PP0P_} Q sg13g2_sdfrbpq_2]
set address(1) [net_at {u_axi_regs.req_addr[1]$_DFFE_PP0P_} Q sg13g2_sdfrbpq_2]
set address(2) [net_at {u_axi_regs.req_addr[2]$_DFFE_PP0P_} Q sg13g2_sdfrbpq_2]
set address(3) [net_at {u_axi_regs.req_addr[3]$_DFFE_PP0P_} Q sg13g2_sdfrbpq_2]
set write_bit [net_at {u_axi_regs.req_wdata[0]$_DFFE_PP0P_} Q sg13g2_sdfrbpq_2]
# req_addr[9:4] == 0
set high_zero [net_at _07460_ X sg13g2_and2_1]
# ACCEPT of a local register, and a write
set local_write [net_at _07616_ X sg13g2_and2_1]
# ACCEPT of a local address that no register answers, which selects SLVERR
set local_miss [net_at _08306_ Y sg13g2_nor4_1]
# read data bit 0 of the local registers
set local_bit [net_at _12164_ Y sg13g2_nand2_1]
# next state of the irq register
set irq_next [net_at {u_axi_regs.irq$_DFF_PP0_} D sg13g2_sdfrbpq_2]

# DECODE OF 0x024
# local_mask = req_addr[9:4] == 0 and req_addr[3:0] == 4'b1001
eco_net eco_mask_low
eco_connect ${cluster}_nor2_0 A $address(2)
eco_connect ${cluster}_nor2_0 B $address(1)
eco_connect ${cluster}_nor2_0 Y eco_mask_low
eco_net eco_mask_zero_n
eco_connect ${cluster}_nand2_0 A eco_mask_low
eco_connect ${cluster}_nand2_0 B $high_zero
eco_connect ${cluster}_nand2_0 Y eco_mask_zero_n
eco_net eco_mask_ones_n
eco_connect ${cluster}_nand2_1 A $address(3)
eco_connect ${cluster}_nand2_1 B $address(0)
eco_connect ${cluster}_nand2_1 Y eco_mask_ones_n
eco_net eco_local_mask
eco_connect ${cluster}_nor2_1 A eco_mask_zero_n
eco_connect ${cluster}_nor2_1 B eco_mask_ones_n
eco_connect ${cluster}_nor2_1 Y eco_local_mask

# MASK_ALL
# The flip-flop's own gate opens on a write of IRQ_MASK, and the flip-flop
# loads write data bit 0. Its reset is already the AXI domain's.
eco_net eco_mask_load_n
eco_connect ${neighbour}_nand2_0 A eco_local_mask
eco_connect ${neighbour}_nand2_0 B $local_write
eco_connect ${neighbour}_nand2_0 Y eco_mask_load_n
eco_net eco_mask_load
eco_connect ${cluster}_inv_0 A eco_mask_load_n
eco_connect ${cluster}_inv_0 Y eco_mask_load
eco_connect ${cluster}_gate GATE eco_mask_load
eco_connect ${cluster}_flop D $write_bit
set mask_all [net_at ${cluster}_flop Q sg13g2_sdfrbpq_2]

# INTERRUPT
# The irq register loads 0 while MASK_ALL is set.
eco_net eco_irq_next
eco_connect ${cluster}_mux2_0 A0 $irq_next
eco_connect ${cluster}_mux2_0 S $mask_all
eco_connect ${cluster}_mux2_0 X eco_irq_next
eco_connect {u_axi_regs.irq$_DFF_PP0_} D eco_irq_next

# RESPONSE
# 0x024 answers OKAY: the SLVERR term is cleared for it.
eco_net eco_local_miss
eco_connect ${neighbour}_mux2_0 A0 $local_miss
eco_connect ${neighbour}_mux2_0 S eco_local_mask
eco_connect ${neighbour}_mux2_0 X eco_local_miss
foreach pin [pins_on $local_miss _08311_] {
  eco_connect _08311_ $pin eco_local_miss
}

# READ DATA
# Bit 0 of the local read data takes MASK_ALL at 0x024.
eco_net eco_local_bit_n
eco_connect ${cluster}_aoi_0 A1 eco_local_mask
eco_connect ${cluster}_aoi_0 A2 $mask_all
eco_connect ${cluster}_aoi_0 B1 $local_bit
eco_connect ${cluster}_aoi_0 Y eco_local_bit_n
eco_net eco_local_bit
eco_connect ${cluster}_inv_1 A eco_local_bit_n
eco_connect ${cluster}_inv_1 Y eco_local_bit
foreach pin [pins_on $local_bit _12170_] {
  eco_connect _12170_ $pin eco_local_bit
}
