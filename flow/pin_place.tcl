proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# west: channel stream, facing the channel estimator
set_io_pin_constraint -region left:* -pin_names [ports_matching {s_ch_*}]

# north: descriptors and results, facing the scheduler
set_io_pin_constraint -region top:* -pin_names [ports_matching {s_desc_* m_res_*}]

# south: AHB-Lite, interrupt, clocks, resets and scan
set_io_pin_constraint -region bottom:* -pin_names [ports_matching {s_ahb_* irq clk rst_n hclk hresetn scan_*}]
