tb/models/ICGx2_ASAP7_75t_L.sv
tb/models/INVx2_ASAP7_75t_L.sv
tb/models/AO22x2_ASAP7_75t_L.sv
