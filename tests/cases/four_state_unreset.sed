# ring shift register keeps its power-up value through the ring reset
s/shift_register <= 48'd0;/shift_register <= shift_register;/
