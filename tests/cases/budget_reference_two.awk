/^set_output_delay .*-reference_pin/ && !done { sub(/-reference_pin \[get_pins \{[^}]*\}\]/, "-reference_pin [get_pins {u_other/CLK}]"); done = 1 }
{ print }
