# IRQ_MASK on spare cells of release 1.3's base top. DECODE stands beside
# the address decode in the hub, LOCAL (an axi_clk cluster) beside the irq
# register and the read-data logic, and its flip-flop becomes MASK_ALL.
# RESPONSE lends its multiplexer beside the response logic. Every net that
# the change taps is a short one in the hub, so that no long request net of
# the base is routed again. Every spare pin that changes is named below with
# the net that it joins.
set decode spare10
set local spare21
set response spare11

# BASE NETS
# Nets of the base are found by the pins that they reach, and each pin's
# cell is checked against the function that the change relies on (any
# drive strength), so that a base other than the one mapped here stops the
# change instead of miswiring it.
proc net_at {inst pin master} {
  set found [eco_find_inst $inst]
  if {![string match $master [[$found getMaster] getName]]} {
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

# Address bits as the hub's own buffers carry them: a3, a2 and a1 true,
# a0 inverted.
set address(3) [net_at rebuffer612 Y sg13g2_inv_*]
set address(2) [net_at _06873_ Y sg13g2_inv_*]
set address(1) [net_at _06868_ Y sg13g2_inv_*]
set address_0_n [net_at rebuffer606 X sg13g2_buf_*]
# req_addr[9:4] == 0
set high_zero [net_at _07531_ X sg13g2_and2_*]
# write data bit 0 in the hub
set write_bit [net_at rebuffer623 X sg13g2_buf_*]
# ACCEPT of a local register, and a write
set local_write [net_at _07581_ Y sg13g2_nor2b_*]
# ACCEPT of an address that no local register answers, towards SLVERR
set local_miss [net_at _08244_ Y sg13g2_nor4_*]
# read data bit 0 of the local registers, inverted
set local_bit_n [net_at _12186_ X sg13g2_and2_*]
# next state of the irq register
set irq_next [net_at {u_axi_regs.irq$_DFF_PP0_} D sg13g2_sdfrbpq_*]

# DECODE OF 0x024
# local_mask = req_addr[9:4] == 0 and req_addr[3:0] == 4'b1001
eco_net eco_mask_low
eco_connect ${decode}_nor2_0 A $address(2)
eco_connect ${decode}_nor2_0 B $address(1)
eco_connect ${decode}_nor2_0 Y eco_mask_low
eco_net eco_mask_three_n
eco_connect ${decode}_nand2_0 A eco_mask_low
eco_connect ${decode}_nand2_0 B $address(3)
eco_connect ${decode}_nand2_0 Y eco_mask_three_n
eco_net eco_mask_four
eco_connect ${decode}_nor2_1 A eco_mask_three_n
eco_connect ${decode}_nor2_1 B $address_0_n
eco_connect ${decode}_nor2_1 Y eco_mask_four
eco_net eco_local_mask_n
eco_connect ${decode}_nand2_1 A eco_mask_four
eco_connect ${decode}_nand2_1 B $high_zero
eco_connect ${decode}_nand2_1 Y eco_local_mask_n
eco_net eco_local_mask
eco_connect ${decode}_inv_0 A eco_local_mask_n
eco_connect ${decode}_inv_0 Y eco_local_mask

# MASK_ALL
# The flip-flop's own gate opens on a write of IRQ_MASK, and the flip-flop
# loads write data bit 0. Its reset is already the AXI domain's.
eco_net eco_mask_load_n
eco_connect ${local}_nand2_0 A eco_local_mask
eco_connect ${local}_nand2_0 B $local_write
eco_connect ${local}_nand2_0 Y eco_mask_load_n
eco_net eco_mask_load
eco_connect ${local}_inv_0 A eco_mask_load_n
eco_connect ${local}_inv_0 Y eco_mask_load
eco_connect ${local}_gate GATE eco_mask_load
eco_connect ${local}_flop D $write_bit
set mask_all [net_at ${local}_flop Q sg13g2_sdfrbpq_*]

# INTERRUPT
# The irq register loads 0 while MASK_ALL is set.
eco_net eco_irq_next
eco_connect ${local}_mux2_0 A0 $irq_next
eco_connect ${local}_mux2_0 S $mask_all
eco_connect ${local}_mux2_0 X eco_irq_next
eco_connect {u_axi_regs.irq$_DFF_PP0_} D eco_irq_next

# RESPONSE
# 0x024 answers OKAY: the SLVERR term is cleared for it.
eco_net eco_local_miss
eco_connect ${response}_mux2_0 A0 $local_miss
eco_connect ${response}_mux2_0 S eco_local_mask
eco_connect ${response}_mux2_0 X eco_local_miss
foreach pin [pins_on $local_miss _08245_] {
  eco_connect _08245_ $pin eco_local_miss
}

# READ DATA
# Bit 0 of the local read data takes MASK_ALL at 0x024. The base carries the
# bit inverted, so the new term is OR-ed in by an AND-OR-invert.
eco_net eco_local_bit
eco_connect ${local}_inv_1 A $local_bit_n
eco_connect ${local}_inv_1 Y eco_local_bit
eco_net eco_local_bit_n
eco_connect ${local}_aoi_0 A1 eco_local_mask
eco_connect ${local}_aoi_0 A2 $mask_all
eco_connect ${local}_aoi_0 B1 eco_local_bit
eco_connect ${local}_aoi_0 Y eco_local_bit_n
foreach pin [pins_on $local_bit_n _12194_] {
  eco_connect _12194_ $pin eco_local_bit_n
}
