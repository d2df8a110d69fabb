tb/link_pkg.sv
tb/partner_pkg.sv
tb/usb_port_model.sv
tb/port_engine_model.sv
tb/port_link_tb.sv
