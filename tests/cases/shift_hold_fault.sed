# scan inputs that change 2 ns before the clock edge at the port
s/^  set_input_delay {\*}\$clock -min 0\.0 \$inputs$/  set_input_delay {*}$clock -min -2.0 $inputs/
