tb/rtr_tb_pkg.sv
tb/rtr_link_peer.sv
tb/rtr_ref_model.sv
tb/rtr_mesh.sv
tb/rtr_host.sv
tb/rtr_ahb_master.sv
tb/rtr_tests.sv
tb/grysbok_rtr_tb.sv
