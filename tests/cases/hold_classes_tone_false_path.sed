# Hold false path to the tone outputs, a damaged input only
$a\
set_false_path -hold -to [get_ports tone_*]
