tb/link_pkg.sv
tb/partner_pkg.sv
tb/usb_port_model.sv
tb/soc_fabric_model.sv
tb/apb_master_model.sv
tb/link_top_tb.sv
