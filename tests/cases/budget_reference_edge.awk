/^set_input_delay .*-reference_pin/ && !done { sub(/ -reference_pin \[get_pins \{[^}]*\}\]/, ""); done = 1 }
{ print }
