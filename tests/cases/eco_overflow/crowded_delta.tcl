# 300 AO333 gates around u_formatter.sv_data[261]$_DFF_P_ at (80.2, 85.6) um, made by tests/cases/eco_overflow/crowd_delta.py
set delta_cells {
    {{eco_crowd_gate_0000} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0000} {Y} {eco_crowd_net_0000}}}
    {{eco_crowd_gate_0001} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0001} {Y} {eco_crowd_net_0001}}}
    {{eco_crowd_gate_0002} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0002} {Y} {eco_crowd_net_0002}}}
    {{eco_crowd_gate_0003} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0003} {Y} {eco_crowd_net_0003}}}
    {{eco_crowd_gate_0004} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0004} {Y} {eco_crowd_net_0004}}}
    {{eco_crowd_gate_0005} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0005} {Y} {eco_crowd_net_0005}}}
    {{eco_crowd_gate_0006} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0006} {Y} {eco_crowd_net_0006}}}
    {{eco_crowd_gate_0007} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0007} {Y} {eco_crowd_net_0007}}}
    {{eco_crowd_gate_0008} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0008} {Y} {eco_crowd_net_0008}}}
    {{eco_crowd_gate_0009} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0009} {Y} {eco_crowd_net_0009}}}
    {{eco_crowd_gate_0010} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0010} {Y} {eco_crowd_net_0010}}}
    {{eco_crowd_gate_0011} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0011} {Y} {eco_crowd_net_0011}}}
    {{eco_crowd_gate_0012} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0012} {Y} {eco_crowd_net_0012}}}
    {{eco_crowd_gate_0013} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0013} {Y} {eco_crowd_net_0013}}}
    {{eco_crowd_gate_0014} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0014} {Y} {eco_crowd_net_0014}}}
    {{eco_crowd_gate_0015} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0015} {Y} {eco_crowd_net_0015}}}
    {{eco_crowd_gate_0016} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0016} {Y} {eco_crowd_net_0016}}}
    {{eco_crowd_gate_0017} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0017} {Y} {eco_crowd_net_0017}}}
    {{eco_crowd_gate_0018} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0018} {Y} {eco_crowd_net_0018}}}
    {{eco_crowd_gate_0019} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0019} {Y} {eco_crowd_net_0019}}}
    {{eco_crowd_gate_0020} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0020} {Y} {eco_crowd_net_0020}}}
    {{eco_crowd_gate_0021} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0021} {Y} {eco_crowd_net_0021}}}
    {{eco_crowd_gate_0022} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0022} {Y} {eco_crowd_net_0022}}}
    {{eco_crowd_gate_0023} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0023} {Y} {eco_crowd_net_0023}}}
    {{eco_crowd_gate_0024} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0024} {Y} {eco_crowd_net_0024}}}
    {{eco_crowd_gate_0025} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0025} {Y} {eco_crowd_net_0025}}}
    {{eco_crowd_gate_0026} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0026} {Y} {eco_crowd_net_0026}}}
    {{eco_crowd_gate_0027} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0027} {Y} {eco_crowd_net_0027}}}
    {{eco_crowd_gate_0028} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0028} {Y} {eco_crowd_net_0028}}}
    {{eco_crowd_gate_0029} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0029} {Y} {eco_crowd_net_0029}}}
    {{eco_crowd_gate_0030} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0030} {Y} {eco_crowd_net_0030}}}
    {{eco_crowd_gate_0031} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0031} {Y} {eco_crowd_net_0031}}}
    {{eco_crowd_gate_0032} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0032} {Y} {eco_crowd_net_0032}}}
    {{eco_crowd_gate_0033} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0033} {Y} {eco_crowd_net_0033}}}
    {{eco_crowd_gate_0034} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0034} {Y} {eco_crowd_net_0034}}}
    {{eco_crowd_gate_0035} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0035} {Y} {eco_crowd_net_0035}}}
    {{eco_crowd_gate_0036} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0036} {Y} {eco_crowd_net_0036}}}
    {{eco_crowd_gate_0037} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0037} {Y} {eco_crowd_net_0037}}}
    {{eco_crowd_gate_0038} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0038} {Y} {eco_crowd_net_0038}}}
    {{eco_crowd_gate_0039} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0039} {Y} {eco_crowd_net_0039}}}
    {{eco_crowd_gate_0040} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0040} {Y} {eco_crowd_net_0040}}}
    {{eco_crowd_gate_0041} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0041} {Y} {eco_crowd_net_0041}}}
    {{eco_crowd_gate_0042} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0042} {Y} {eco_crowd_net_0042}}}
    {{eco_crowd_gate_0043} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0043} {Y} {eco_crowd_net_0043}}}
    {{eco_crowd_gate_0044} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0044} {Y} {eco_crowd_net_0044}}}
    {{eco_crowd_gate_0045} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0045} {Y} {eco_crowd_net_0045}}}
    {{eco_crowd_gate_0046} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0046} {Y} {eco_crowd_net_0046}}}
    {{eco_crowd_gate_0047} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0047} {Y} {eco_crowd_net_0047}}}
    {{eco_crowd_gate_0048} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0048} {Y} {eco_crowd_net_0048}}}
    {{eco_crowd_gate_0049} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0049} {Y} {eco_crowd_net_0049}}}
    {{eco_crowd_gate_0050} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0050} {Y} {eco_crowd_net_0050}}}
    {{eco_crowd_gate_0051} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0051} {Y} {eco_crowd_net_0051}}}
    {{eco_crowd_gate_0052} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0052} {Y} {eco_crowd_net_0052}}}
    {{eco_crowd_gate_0053} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0053} {Y} {eco_crowd_net_0053}}}
    {{eco_crowd_gate_0054} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0054} {Y} {eco_crowd_net_0054}}}
    {{eco_crowd_gate_0055} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0055} {Y} {eco_crowd_net_0055}}}
    {{eco_crowd_gate_0056} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0056} {Y} {eco_crowd_net_0056}}}
    {{eco_crowd_gate_0057} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0057} {Y} {eco_crowd_net_0057}}}
    {{eco_crowd_gate_0058} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0058} {Y} {eco_crowd_net_0058}}}
    {{eco_crowd_gate_0059} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0059} {Y} {eco_crowd_net_0059}}}
    {{eco_crowd_gate_0060} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0060} {Y} {eco_crowd_net_0060}}}
    {{eco_crowd_gate_0061} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0061} {Y} {eco_crowd_net_0061}}}
    {{eco_crowd_gate_0062} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0062} {Y} {eco_crowd_net_0062}}}
    {{eco_crowd_gate_0063} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0063} {Y} {eco_crowd_net_0063}}}
    {{eco_crowd_gate_0064} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0064} {Y} {eco_crowd_net_0064}}}
    {{eco_crowd_gate_0065} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0065} {Y} {eco_crowd_net_0065}}}
    {{eco_crowd_gate_0066} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0066} {Y} {eco_crowd_net_0066}}}
    {{eco_crowd_gate_0067} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0067} {Y} {eco_crowd_net_0067}}}
    {{eco_crowd_gate_0068} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0068} {Y} {eco_crowd_net_0068}}}
    {{eco_crowd_gate_0069} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0069} {Y} {eco_crowd_net_0069}}}
    {{eco_crowd_gate_0070} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0070} {Y} {eco_crowd_net_0070}}}
    {{eco_crowd_gate_0071} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0071} {Y} {eco_crowd_net_0071}}}
    {{eco_crowd_gate_0072} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0072} {Y} {eco_crowd_net_0072}}}
    {{eco_crowd_gate_0073} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0073} {Y} {eco_crowd_net_0073}}}
    {{eco_crowd_gate_0074} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0074} {Y} {eco_crowd_net_0074}}}
    {{eco_crowd_gate_0075} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0075} {Y} {eco_crowd_net_0075}}}
    {{eco_crowd_gate_0076} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0076} {Y} {eco_crowd_net_0076}}}
    {{eco_crowd_gate_0077} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0077} {Y} {eco_crowd_net_0077}}}
    {{eco_crowd_gate_0078} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0078} {Y} {eco_crowd_net_0078}}}
    {{eco_crowd_gate_0079} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0079} {Y} {eco_crowd_net_0079}}}
    {{eco_crowd_gate_0080} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0080} {Y} {eco_crowd_net_0080}}}
    {{eco_crowd_gate_0081} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0081} {Y} {eco_crowd_net_0081}}}
    {{eco_crowd_gate_0082} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0082} {Y} {eco_crowd_net_0082}}}
    {{eco_crowd_gate_0083} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0083} {Y} {eco_crowd_net_0083}}}
    {{eco_crowd_gate_0084} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0084} {Y} {eco_crowd_net_0084}}}
    {{eco_crowd_gate_0085} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0085} {Y} {eco_crowd_net_0085}}}
    {{eco_crowd_gate_0086} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0086} {Y} {eco_crowd_net_0086}}}
    {{eco_crowd_gate_0087} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0087} {Y} {eco_crowd_net_0087}}}
    {{eco_crowd_gate_0088} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0088} {Y} {eco_crowd_net_0088}}}
    {{eco_crowd_gate_0089} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0089} {Y} {eco_crowd_net_0089}}}
    {{eco_crowd_gate_0090} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0090} {Y} {eco_crowd_net_0090}}}
    {{eco_crowd_gate_0091} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0091} {Y} {eco_crowd_net_0091}}}
    {{eco_crowd_gate_0092} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0092} {Y} {eco_crowd_net_0092}}}
    {{eco_crowd_gate_0093} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0093} {Y} {eco_crowd_net_0093}}}
    {{eco_crowd_gate_0094} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0094} {Y} {eco_crowd_net_0094}}}
    {{eco_crowd_gate_0095} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0095} {Y} {eco_crowd_net_0095}}}
    {{eco_crowd_gate_0096} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0096} {Y} {eco_crowd_net_0096}}}
    {{eco_crowd_gate_0097} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0097} {Y} {eco_crowd_net_0097}}}
    {{eco_crowd_gate_0098} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0098} {Y} {eco_crowd_net_0098}}}
    {{eco_crowd_gate_0099} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0099} {Y} {eco_crowd_net_0099}}}
    {{eco_crowd_gate_0100} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0100} {Y} {eco_crowd_net_0100}}}
    {{eco_crowd_gate_0101} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0101} {Y} {eco_crowd_net_0101}}}
    {{eco_crowd_gate_0102} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0102} {Y} {eco_crowd_net_0102}}}
    {{eco_crowd_gate_0103} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0103} {Y} {eco_crowd_net_0103}}}
    {{eco_crowd_gate_0104} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0104} {Y} {eco_crowd_net_0104}}}
    {{eco_crowd_gate_0105} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0105} {Y} {eco_crowd_net_0105}}}
    {{eco_crowd_gate_0106} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0106} {Y} {eco_crowd_net_0106}}}
    {{eco_crowd_gate_0107} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0107} {Y} {eco_crowd_net_0107}}}
    {{eco_crowd_gate_0108} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0108} {Y} {eco_crowd_net_0108}}}
    {{eco_crowd_gate_0109} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0109} {Y} {eco_crowd_net_0109}}}
    {{eco_crowd_gate_0110} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0110} {Y} {eco_crowd_net_0110}}}
    {{eco_crowd_gate_0111} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0111} {Y} {eco_crowd_net_0111}}}
    {{eco_crowd_gate_0112} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0112} {Y} {eco_crowd_net_0112}}}
    {{eco_crowd_gate_0113} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0113} {Y} {eco_crowd_net_0113}}}
    {{eco_crowd_gate_0114} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0114} {Y} {eco_crowd_net_0114}}}
    {{eco_crowd_gate_0115} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0115} {Y} {eco_crowd_net_0115}}}
    {{eco_crowd_gate_0116} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0116} {Y} {eco_crowd_net_0116}}}
    {{eco_crowd_gate_0117} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0117} {Y} {eco_crowd_net_0117}}}
    {{eco_crowd_gate_0118} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0118} {Y} {eco_crowd_net_0118}}}
    {{eco_crowd_gate_0119} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0119} {Y} {eco_crowd_net_0119}}}
    {{eco_crowd_gate_0120} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0120} {Y} {eco_crowd_net_0120}}}
    {{eco_crowd_gate_0121} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0121} {Y} {eco_crowd_net_0121}}}
    {{eco_crowd_gate_0122} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0122} {Y} {eco_crowd_net_0122}}}
    {{eco_crowd_gate_0123} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0123} {Y} {eco_crowd_net_0123}}}
    {{eco_crowd_gate_0124} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0124} {Y} {eco_crowd_net_0124}}}
    {{eco_crowd_gate_0125} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0125} {Y} {eco_crowd_net_0125}}}
    {{eco_crowd_gate_0126} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0126} {Y} {eco_crowd_net_0126}}}
    {{eco_crowd_gate_0127} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0127} {Y} {eco_crowd_net_0127}}}
    {{eco_crowd_gate_0128} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0128} {Y} {eco_crowd_net_0128}}}
    {{eco_crowd_gate_0129} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0129} {Y} {eco_crowd_net_0129}}}
    {{eco_crowd_gate_0130} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0130} {Y} {eco_crowd_net_0130}}}
    {{eco_crowd_gate_0131} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0131} {Y} {eco_crowd_net_0131}}}
    {{eco_crowd_gate_0132} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0132} {Y} {eco_crowd_net_0132}}}
    {{eco_crowd_gate_0133} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0133} {Y} {eco_crowd_net_0133}}}
    {{eco_crowd_gate_0134} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0134} {Y} {eco_crowd_net_0134}}}
    {{eco_crowd_gate_0135} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0135} {Y} {eco_crowd_net_0135}}}
    {{eco_crowd_gate_0136} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0136} {Y} {eco_crowd_net_0136}}}
    {{eco_crowd_gate_0137} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0137} {Y} {eco_crowd_net_0137}}}
    {{eco_crowd_gate_0138} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0138} {Y} {eco_crowd_net_0138}}}
    {{eco_crowd_gate_0139} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0139} {Y} {eco_crowd_net_0139}}}
    {{eco_crowd_gate_0140} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0140} {Y} {eco_crowd_net_0140}}}
    {{eco_crowd_gate_0141} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0141} {Y} {eco_crowd_net_0141}}}
    {{eco_crowd_gate_0142} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0142} {Y} {eco_crowd_net_0142}}}
    {{eco_crowd_gate_0143} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0143} {Y} {eco_crowd_net_0143}}}
    {{eco_crowd_gate_0144} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0144} {Y} {eco_crowd_net_0144}}}
    {{eco_crowd_gate_0145} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0145} {Y} {eco_crowd_net_0145}}}
    {{eco_crowd_gate_0146} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0146} {Y} {eco_crowd_net_0146}}}
    {{eco_crowd_gate_0147} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0147} {Y} {eco_crowd_net_0147}}}
    {{eco_crowd_gate_0148} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0148} {Y} {eco_crowd_net_0148}}}
    {{eco_crowd_gate_0149} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0149} {Y} {eco_crowd_net_0149}}}
    {{eco_crowd_gate_0150} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0150} {Y} {eco_crowd_net_0150}}}
    {{eco_crowd_gate_0151} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0151} {Y} {eco_crowd_net_0151}}}
    {{eco_crowd_gate_0152} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0152} {Y} {eco_crowd_net_0152}}}
    {{eco_crowd_gate_0153} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0153} {Y} {eco_crowd_net_0153}}}
    {{eco_crowd_gate_0154} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0154} {Y} {eco_crowd_net_0154}}}
    {{eco_crowd_gate_0155} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0155} {Y} {eco_crowd_net_0155}}}
    {{eco_crowd_gate_0156} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0156} {Y} {eco_crowd_net_0156}}}
    {{eco_crowd_gate_0157} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0157} {Y} {eco_crowd_net_0157}}}
    {{eco_crowd_gate_0158} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0158} {Y} {eco_crowd_net_0158}}}
    {{eco_crowd_gate_0159} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0159} {Y} {eco_crowd_net_0159}}}
    {{eco_crowd_gate_0160} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0160} {Y} {eco_crowd_net_0160}}}
    {{eco_crowd_gate_0161} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0161} {Y} {eco_crowd_net_0161}}}
    {{eco_crowd_gate_0162} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0162} {Y} {eco_crowd_net_0162}}}
    {{eco_crowd_gate_0163} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0163} {Y} {eco_crowd_net_0163}}}
    {{eco_crowd_gate_0164} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0164} {Y} {eco_crowd_net_0164}}}
    {{eco_crowd_gate_0165} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0165} {Y} {eco_crowd_net_0165}}}
    {{eco_crowd_gate_0166} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0166} {Y} {eco_crowd_net_0166}}}
    {{eco_crowd_gate_0167} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0167} {Y} {eco_crowd_net_0167}}}
    {{eco_crowd_gate_0168} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0168} {Y} {eco_crowd_net_0168}}}
    {{eco_crowd_gate_0169} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0169} {Y} {eco_crowd_net_0169}}}
    {{eco_crowd_gate_0170} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0170} {Y} {eco_crowd_net_0170}}}
    {{eco_crowd_gate_0171} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0171} {Y} {eco_crowd_net_0171}}}
    {{eco_crowd_gate_0172} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0172} {Y} {eco_crowd_net_0172}}}
    {{eco_crowd_gate_0173} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0173} {Y} {eco_crowd_net_0173}}}
    {{eco_crowd_gate_0174} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0174} {Y} {eco_crowd_net_0174}}}
    {{eco_crowd_gate_0175} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0175} {Y} {eco_crowd_net_0175}}}
    {{eco_crowd_gate_0176} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0176} {Y} {eco_crowd_net_0176}}}
    {{eco_crowd_gate_0177} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0177} {Y} {eco_crowd_net_0177}}}
    {{eco_crowd_gate_0178} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0178} {Y} {eco_crowd_net_0178}}}
    {{eco_crowd_gate_0179} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0179} {Y} {eco_crowd_net_0179}}}
    {{eco_crowd_gate_0180} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0180} {Y} {eco_crowd_net_0180}}}
    {{eco_crowd_gate_0181} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0181} {Y} {eco_crowd_net_0181}}}
    {{eco_crowd_gate_0182} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0182} {Y} {eco_crowd_net_0182}}}
    {{eco_crowd_gate_0183} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0183} {Y} {eco_crowd_net_0183}}}
    {{eco_crowd_gate_0184} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0184} {Y} {eco_crowd_net_0184}}}
    {{eco_crowd_gate_0185} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0185} {Y} {eco_crowd_net_0185}}}
    {{eco_crowd_gate_0186} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0186} {Y} {eco_crowd_net_0186}}}
    {{eco_crowd_gate_0187} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0187} {Y} {eco_crowd_net_0187}}}
    {{eco_crowd_gate_0188} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0188} {Y} {eco_crowd_net_0188}}}
    {{eco_crowd_gate_0189} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0189} {Y} {eco_crowd_net_0189}}}
    {{eco_crowd_gate_0190} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0190} {Y} {eco_crowd_net_0190}}}
    {{eco_crowd_gate_0191} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0191} {Y} {eco_crowd_net_0191}}}
    {{eco_crowd_gate_0192} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0192} {Y} {eco_crowd_net_0192}}}
    {{eco_crowd_gate_0193} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0193} {Y} {eco_crowd_net_0193}}}
    {{eco_crowd_gate_0194} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0194} {Y} {eco_crowd_net_0194}}}
    {{eco_crowd_gate_0195} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0195} {Y} {eco_crowd_net_0195}}}
    {{eco_crowd_gate_0196} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0196} {Y} {eco_crowd_net_0196}}}
    {{eco_crowd_gate_0197} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0197} {Y} {eco_crowd_net_0197}}}
    {{eco_crowd_gate_0198} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0198} {Y} {eco_crowd_net_0198}}}
    {{eco_crowd_gate_0199} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0199} {Y} {eco_crowd_net_0199}}}
    {{eco_crowd_gate_0200} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0200} {Y} {eco_crowd_net_0200}}}
    {{eco_crowd_gate_0201} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0201} {Y} {eco_crowd_net_0201}}}
    {{eco_crowd_gate_0202} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0202} {Y} {eco_crowd_net_0202}}}
    {{eco_crowd_gate_0203} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0203} {Y} {eco_crowd_net_0203}}}
    {{eco_crowd_gate_0204} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0204} {Y} {eco_crowd_net_0204}}}
    {{eco_crowd_gate_0205} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0205} {Y} {eco_crowd_net_0205}}}
    {{eco_crowd_gate_0206} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0206} {Y} {eco_crowd_net_0206}}}
    {{eco_crowd_gate_0207} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0207} {Y} {eco_crowd_net_0207}}}
    {{eco_crowd_gate_0208} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0208} {Y} {eco_crowd_net_0208}}}
    {{eco_crowd_gate_0209} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0209} {Y} {eco_crowd_net_0209}}}
    {{eco_crowd_gate_0210} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0210} {Y} {eco_crowd_net_0210}}}
    {{eco_crowd_gate_0211} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0211} {Y} {eco_crowd_net_0211}}}
    {{eco_crowd_gate_0212} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0212} {Y} {eco_crowd_net_0212}}}
    {{eco_crowd_gate_0213} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0213} {Y} {eco_crowd_net_0213}}}
    {{eco_crowd_gate_0214} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0214} {Y} {eco_crowd_net_0214}}}
    {{eco_crowd_gate_0215} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0215} {Y} {eco_crowd_net_0215}}}
    {{eco_crowd_gate_0216} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0216} {Y} {eco_crowd_net_0216}}}
    {{eco_crowd_gate_0217} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0217} {Y} {eco_crowd_net_0217}}}
    {{eco_crowd_gate_0218} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0218} {Y} {eco_crowd_net_0218}}}
    {{eco_crowd_gate_0219} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0219} {Y} {eco_crowd_net_0219}}}
    {{eco_crowd_gate_0220} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0220} {Y} {eco_crowd_net_0220}}}
    {{eco_crowd_gate_0221} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0221} {Y} {eco_crowd_net_0221}}}
    {{eco_crowd_gate_0222} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0222} {Y} {eco_crowd_net_0222}}}
    {{eco_crowd_gate_0223} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0223} {Y} {eco_crowd_net_0223}}}
    {{eco_crowd_gate_0224} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0224} {Y} {eco_crowd_net_0224}}}
    {{eco_crowd_gate_0225} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0225} {Y} {eco_crowd_net_0225}}}
    {{eco_crowd_gate_0226} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0226} {Y} {eco_crowd_net_0226}}}
    {{eco_crowd_gate_0227} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0227} {Y} {eco_crowd_net_0227}}}
    {{eco_crowd_gate_0228} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0228} {Y} {eco_crowd_net_0228}}}
    {{eco_crowd_gate_0229} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0229} {Y} {eco_crowd_net_0229}}}
    {{eco_crowd_gate_0230} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0230} {Y} {eco_crowd_net_0230}}}
    {{eco_crowd_gate_0231} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0231} {Y} {eco_crowd_net_0231}}}
    {{eco_crowd_gate_0232} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0232} {Y} {eco_crowd_net_0232}}}
    {{eco_crowd_gate_0233} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0233} {Y} {eco_crowd_net_0233}}}
    {{eco_crowd_gate_0234} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0234} {Y} {eco_crowd_net_0234}}}
    {{eco_crowd_gate_0235} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0235} {Y} {eco_crowd_net_0235}}}
    {{eco_crowd_gate_0236} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0236} {Y} {eco_crowd_net_0236}}}
    {{eco_crowd_gate_0237} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0237} {Y} {eco_crowd_net_0237}}}
    {{eco_crowd_gate_0238} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0238} {Y} {eco_crowd_net_0238}}}
    {{eco_crowd_gate_0239} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0239} {Y} {eco_crowd_net_0239}}}
    {{eco_crowd_gate_0240} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0240} {Y} {eco_crowd_net_0240}}}
    {{eco_crowd_gate_0241} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0241} {Y} {eco_crowd_net_0241}}}
    {{eco_crowd_gate_0242} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0242} {Y} {eco_crowd_net_0242}}}
    {{eco_crowd_gate_0243} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0243} {Y} {eco_crowd_net_0243}}}
    {{eco_crowd_gate_0244} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0244} {Y} {eco_crowd_net_0244}}}
    {{eco_crowd_gate_0245} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0245} {Y} {eco_crowd_net_0245}}}
    {{eco_crowd_gate_0246} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0246} {Y} {eco_crowd_net_0246}}}
    {{eco_crowd_gate_0247} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0247} {Y} {eco_crowd_net_0247}}}
    {{eco_crowd_gate_0248} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0248} {Y} {eco_crowd_net_0248}}}
    {{eco_crowd_gate_0249} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0249} {Y} {eco_crowd_net_0249}}}
    {{eco_crowd_gate_0250} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0250} {Y} {eco_crowd_net_0250}}}
    {{eco_crowd_gate_0251} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0251} {Y} {eco_crowd_net_0251}}}
    {{eco_crowd_gate_0252} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0252} {Y} {eco_crowd_net_0252}}}
    {{eco_crowd_gate_0253} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0253} {Y} {eco_crowd_net_0253}}}
    {{eco_crowd_gate_0254} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0254} {Y} {eco_crowd_net_0254}}}
    {{eco_crowd_gate_0255} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0255} {Y} {eco_crowd_net_0255}}}
    {{eco_crowd_gate_0256} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0256} {Y} {eco_crowd_net_0256}}}
    {{eco_crowd_gate_0257} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0257} {Y} {eco_crowd_net_0257}}}
    {{eco_crowd_gate_0258} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0258} {Y} {eco_crowd_net_0258}}}
    {{eco_crowd_gate_0259} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0259} {Y} {eco_crowd_net_0259}}}
    {{eco_crowd_gate_0260} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0260} {Y} {eco_crowd_net_0260}}}
    {{eco_crowd_gate_0261} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0261} {Y} {eco_crowd_net_0261}}}
    {{eco_crowd_gate_0262} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0262} {Y} {eco_crowd_net_0262}}}
    {{eco_crowd_gate_0263} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0263} {Y} {eco_crowd_net_0263}}}
    {{eco_crowd_gate_0264} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0264} {Y} {eco_crowd_net_0264}}}
    {{eco_crowd_gate_0265} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0265} {Y} {eco_crowd_net_0265}}}
    {{eco_crowd_gate_0266} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0266} {Y} {eco_crowd_net_0266}}}
    {{eco_crowd_gate_0267} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0267} {Y} {eco_crowd_net_0267}}}
    {{eco_crowd_gate_0268} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0268} {Y} {eco_crowd_net_0268}}}
    {{eco_crowd_gate_0269} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0269} {Y} {eco_crowd_net_0269}}}
    {{eco_crowd_gate_0270} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0270} {Y} {eco_crowd_net_0270}}}
    {{eco_crowd_gate_0271} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0271} {Y} {eco_crowd_net_0271}}}
    {{eco_crowd_gate_0272} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0272} {Y} {eco_crowd_net_0272}}}
    {{eco_crowd_gate_0273} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0273} {Y} {eco_crowd_net_0273}}}
    {{eco_crowd_gate_0274} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0274} {Y} {eco_crowd_net_0274}}}
    {{eco_crowd_gate_0275} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0275} {Y} {eco_crowd_net_0275}}}
    {{eco_crowd_gate_0276} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0276} {Y} {eco_crowd_net_0276}}}
    {{eco_crowd_gate_0277} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0277} {Y} {eco_crowd_net_0277}}}
    {{eco_crowd_gate_0278} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0278} {Y} {eco_crowd_net_0278}}}
    {{eco_crowd_gate_0279} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0279} {Y} {eco_crowd_net_0279}}}
    {{eco_crowd_gate_0280} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0280} {Y} {eco_crowd_net_0280}}}
    {{eco_crowd_gate_0281} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0281} {Y} {eco_crowd_net_0281}}}
    {{eco_crowd_gate_0282} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0282} {Y} {eco_crowd_net_0282}}}
    {{eco_crowd_gate_0283} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0283} {Y} {eco_crowd_net_0283}}}
    {{eco_crowd_gate_0284} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0284} {Y} {eco_crowd_net_0284}}}
    {{eco_crowd_gate_0285} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0285} {Y} {eco_crowd_net_0285}}}
    {{eco_crowd_gate_0286} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0286} {Y} {eco_crowd_net_0286}}}
    {{eco_crowd_gate_0287} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0287} {Y} {eco_crowd_net_0287}}}
    {{eco_crowd_gate_0288} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0288} {Y} {eco_crowd_net_0288}}}
    {{eco_crowd_gate_0289} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0289} {Y} {eco_crowd_net_0289}}}
    {{eco_crowd_gate_0290} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0290} {Y} {eco_crowd_net_0290}}}
    {{eco_crowd_gate_0291} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0291} {Y} {eco_crowd_net_0291}}}
    {{eco_crowd_gate_0292} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0292} {Y} {eco_crowd_net_0292}}}
    {{eco_crowd_gate_0293} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0293} {Y} {eco_crowd_net_0293}}}
    {{eco_crowd_gate_0294} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0294} {Y} {eco_crowd_net_0294}}}
    {{eco_crowd_gate_0295} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0295} {Y} {eco_crowd_net_0295}}}
    {{eco_crowd_gate_0296} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0296} {Y} {eco_crowd_net_0296}}}
    {{eco_crowd_gate_0297} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0297} {Y} {eco_crowd_net_0297}}}
    {{eco_crowd_gate_0298} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0298} {Y} {eco_crowd_net_0298}}}
    {{eco_crowd_gate_0299} AO333x1_ASAP7_75t_R {{A1} {eco_crowd_centre_0} {A2} {eco_crowd_centre_1} {A3} {eco_crowd_centre_2} {B1} {eco_crowd_centre_3} {B2} {eco_crowd_centre_4} {B3} {eco_crowd_centre_5} {C1} {eco_crowd_centre_6} {C2} {eco_crowd_centre_7} {C3} {eco_crowd_far_0299} {Y} {eco_crowd_net_0299}}}
}
set delta_taps {
    {{eco_crowd_centre_0} {u_formatter.sv_data[261]$_DFF_P_} QN}
    {{eco_crowd_centre_1} {u_formatter.sv_data[275]$_DFF_P_} QN}
    {{eco_crowd_centre_2} {u_formatter.assembly[285]$_DFF_P_} QN}
    {{eco_crowd_centre_3} {u_formatter.sv_data[276]$_DFF_P_} QN}
    {{eco_crowd_centre_4} {u_formatter.assembly[257]$_DFF_P_} QN}
    {{eco_crowd_centre_5} {u_formatter.sv_data[280]$_DFF_P_} QN}
    {{eco_crowd_centre_6} {u_formatter.sv_data[256]$_DFF_P_} QN}
    {{eco_crowd_centre_7} {u_formatter.assembly[261]$_DFF_P_} QN}
    {{eco_crowd_far_0000} {gen_bank[10].u_bank.write_data_q[55]$_DFF_P_} QN}
    {{eco_crowd_far_0001} {gen_bank[0].u_bank.write_data_q[14]$_DFF_P_} QN}
    {{eco_crowd_far_0002} {u_pack_xbar.crossbar_data[379]$_DFF_P_} QN}
    {{eco_crowd_far_0003} {u_formatter.sv_data[120]$_DFF_P_} QN}
    {{eco_crowd_far_0004} {u_intake.head_data[66]$_DFF_P_} QN}
    {{eco_crowd_far_0005} {u_intake.high_data[318]$_DFF_P_} QN}
    {{eco_crowd_far_0006} {u_intake.high_data[285]$_DFF_P_} QN}
    {{eco_crowd_far_0007} {u_pack_xbar.write_end[3]$_DFF_P_} QN}
    {{eco_crowd_far_0008} {u_intake.high_data[442]$_DFF_P_} QN}
    {{eco_crowd_far_0009} {u_intake.class_high_data[319]$_DFF_P_} QN}
    {{eco_crowd_far_0010} {u_expand_xbar.decode_end[7]$_DFF_P_} QN}
    {{eco_crowd_far_0011} {u_expand_xbar.decode_need[1][6]$_DFF_P_} QN}
    {{eco_crowd_far_0012} {u_intake.class_high_data[316]$_DFF_P_} QN}
    {{eco_crowd_far_0013} {u_formatter.assembly[18]$_DFF_P_} QN}
    {{eco_crowd_far_0014} {u_formatter.sv_data[172]$_DFF_P_} QN}
    {{eco_crowd_far_0015} {gen_bank[14].u_bank.read_data[51]$_DFF_P_} QN}
    {{eco_crowd_far_0016} {gen_bank[10].u_bank.read_data[23]$_DFF_P_} QN}
    {{eco_crowd_far_0017} {u_intake.class_high_data[63]$_DFF_P_} QN}
    {{eco_crowd_far_0018} {gen_bank[11].u_bank.write_data_q[57]$_DFF_P_} QN}
    {{eco_crowd_far_0019} {gen_bank[15].u_bank.read_data[1]$_DFF_P_} QN}
    {{eco_crowd_far_0020} {u_pack_xbar.crossbar_end[12]$_DFF_P_} QN}
    {{eco_crowd_far_0021} {u_intake.class_low_data[150]$_DFF_P_} QN}
    {{eco_crowd_far_0022} {u_expand_xbar.lane_data[308]$_DFF_P_} QN}
    {{eco_crowd_far_0023} {u_formatter.assembly[71]$_DFF_P_} QN}
    {{eco_crowd_far_0024} {u_formatter.assembly[124]$_DFF_P_} QN}
    {{eco_crowd_far_0025} {u_formatter.assembly[352]$_DFF_P_} QN}
    {{eco_crowd_far_0026} {u_intake.low_data[126]$_DFF_P_} QN}
    {{eco_crowd_far_0027} {u_intake.low_data[248]$_DFF_P_} QN}
    {{eco_crowd_far_0028} {gen_bank[10].u_bank.read_data[41]$_DFF_P_} QN}
    {{eco_crowd_far_0029} {gen_bank[15].u_bank.read_data[9]$_DFF_P_} QN}
    {{eco_crowd_far_0030} {u_formatter.assembly[184]$_DFF_P_} QN}
    {{eco_crowd_far_0031} {u_intake.low_data[29]$_DFF_P_} QN}
    {{eco_crowd_far_0032} {u_formatter.restore_table_done$_DFF_P_} QN}
    {{eco_crowd_far_0033} {u_expand_xbar.stage_column[0][9][1]$_DFF_P_} QN}
    {{eco_crowd_far_0034} {u_pack_xbar.crossbar_row_next[4]$_DFF_P_} QN}
    {{eco_crowd_far_0035} {u_formatter.sv_data[110]$_DFF_P_} QN}
    {{eco_crowd_far_0036} {gen_bank[13].u_bank.write_data_q[11]$_DFF_P_} QN}
    {{eco_crowd_far_0037} {u_intake.class_low_data[418]$_DFF_P_} QN}
    {{eco_crowd_far_0038} {gen_bank[9].u_bank.read_data[1]$_DFF_P_} QN}
    {{eco_crowd_far_0039} {u_formatter.sv_data[61]$_DFF_P_} QN}
    {{eco_crowd_far_0040} {gen_bank[15].u_bank.write_data_q[17]$_DFF_P_} QN}
    {{eco_crowd_far_0041} {u_pack_xbar.crossbar_end[1]$_DFF_P_} QN}
    {{eco_crowd_far_0042} {u_intake.class_high_data[327]$_DFF_P_} QN}
    {{eco_crowd_far_0043} {u_intake.low_data[25]$_DFF_P_} QN}
    {{eco_crowd_far_0044} {u_intake.high_data[78]$_DFF_P_} QN}
    {{eco_crowd_far_0045} {u_intake.high_data[349]$_DFF_P_} QN}
    {{eco_crowd_far_0046} {u_expand_xbar.bank_select[15][21]$_DFF_P_} QN}
    {{eco_crowd_far_0047} {u_intake.low_data[395]$_DFF_P_} QN}
    {{eco_crowd_far_0048} {u_intake.class_high_data[324]$_DFF_P_} QN}
    {{eco_crowd_far_0049} {u_pack_xbar.crossbar_data[395]$_DFF_P_} QN}
    {{eco_crowd_far_0050} {u_pack_xbar.crossbar_data[18]$_DFF_P_} QN}
    {{eco_crowd_far_0051} {u_formatter.head_data[110]$_DFF_P_} QN}
    {{eco_crowd_far_0052} {u_intake.class_low_data[27]$_DFF_P_} QN}
    {{eco_crowd_far_0053} {u_formatter.to_accept[1]$_DFF_P_} QN}
    {{eco_crowd_far_0054} {u_expand_xbar.bank_select[10][25]$_DFF_P_} QN}
    {{eco_crowd_far_0055} {u_intake.head_data[273]$_DFF_P_} QN}
    {{eco_crowd_far_0056} {u_reset_pipe.unit_reset_n[2]$_DFF_P_} QN}
    {{eco_crowd_far_0057} {gen_bank[15].u_bank.read_data[39]$_DFF_P_} QN}
    {{eco_crowd_far_0058} {u_pack_xbar.crossbar_data[446]$_DFF_P_} QN}
    {{eco_crowd_far_0059} {u_pack_xbar.crossbar_select[9][1]$_DFF_P_} QN}
    {{eco_crowd_far_0060} {u_desc_store.gen_sram[0].write_data[26]$_DFFE_PP_} QN}
    {{eco_crowd_far_0061} {gen_bank[8].u_bank.write_data_q[19]$_DFF_P_} QN}
    {{eco_crowd_far_0062} {u_pack_xbar.crossbar_data[102]$_DFF_P_} QN}
    {{eco_crowd_far_0063} {u_pack_xbar.crossbar_select[7][1]$_DFF_P_} QN}
    {{eco_crowd_far_0064} {gen_bank[2].u_bank.write_data_q[13]$_DFF_P_} QN}
    {{eco_crowd_far_0065} {u_formatter.assembly[180]$_DFF_P_} QN}
    {{eco_crowd_far_0066} {u_pack_xbar.crossbar_data[310]$_DFF_P_} QN}
    {{eco_crowd_far_0067} {u_formatter.assembly[51]$_DFF_P_} QN}
    {{eco_crowd_far_0068} {u_pack_xbar.crossbar_data[12]$_DFF_P_} QN}
    {{eco_crowd_far_0069} {u_expand_xbar.stage_column[1][11][3]$_DFF_P_} QN}
    {{eco_crowd_far_0070} {u_formatter.sv_data[1]$_DFF_P_} QN}
    {{eco_crowd_far_0071} {u_intake.low_data[454]$_DFF_P_} QN}
    {{eco_crowd_far_0072} {u_formatter.assembly[169]$_DFF_P_} QN}
    {{eco_crowd_far_0073} {gen_bank[15].u_bank.write_data_q[26]$_DFF_P_} QN}
    {{eco_crowd_far_0074} {u_intake.high_data[306]$_DFF_P_} QN}
    {{eco_crowd_far_0075} {u_intake.class_low_data[252]$_DFF_P_} QN}
    {{eco_crowd_far_0076} {gen_bank[11].u_bank.write_data_q[51]$_DFF_P_} QN}
    {{eco_crowd_far_0077} {u_expand_xbar.bank_select[15][2]$_DFF_P_} QN}
    {{eco_crowd_far_0078} {u_expand_xbar.lane_data[377]$_DFF_P_} QN}
    {{eco_crowd_far_0079} {u_intake.low_data[403]$_DFF_P_} QN}
    {{eco_crowd_far_0080} {u_formatter.assembly[151]$_DFF_P_} QN}
    {{eco_crowd_far_0081} {u_intake.low_data[386]$_DFF_P_} QN}
    {{eco_crowd_far_0082} {u_pack_xbar.crossbar_data[336]$_DFF_P_} QN}
    {{eco_crowd_far_0083} {u_formatter.head_data[24]$_DFF_P_} QN}
    {{eco_crowd_far_0084} {gen_bank[13].u_bank.read_data[39]$_DFF_P_} QN}
    {{eco_crowd_far_0085} {u_pack_xbar.crossbar_select[19][0]$_DFF_P_} QN}
    {{eco_crowd_far_0086} {u_pack_xbar.crossbar_select[18][1]$_DFF_P_} QN}
    {{eco_crowd_far_0087} {u_intake.head_data[198]$_DFF_P_} QN}
    {{eco_crowd_far_0088} {u_pack_xbar.crossbar_data[201]$_DFF_P_} QN}
    {{eco_crowd_far_0089} {gen_bank[12].u_bank.write_data_q[19]$_DFF_P_} QN}
    {{eco_crowd_far_0090} {u_intake.low_data[37]$_DFF_P_} QN}
    {{eco_crowd_far_0091} {u_formatter.sv_data[433]$_DFF_P_} QN}
    {{eco_crowd_far_0092} {u_formatter.assembly[159]$_DFF_P_} QN}
    {{eco_crowd_far_0093} {u_formatter.sv_data[134]$_DFF_P_} QN}
    {{eco_crowd_far_0094} {u_intake.class_high_data[29]$_DFF_P_} QN}
    {{eco_crowd_far_0095} {gen_bank[15].u_bank.write_data_q[2]$_DFF_P_} QN}
    {{eco_crowd_far_0096} {u_intake.head_data[201]$_DFF_P_} QN}
    {{eco_crowd_far_0097} {u_pack_xbar.crossbar_data[326]$_DFF_P_} QN}
    {{eco_crowd_far_0098} {gen_bank[10].u_bank.write_data_q[11]$_DFF_P_} QN}
    {{eco_crowd_far_0099} {gen_bank[10].u_bank.write_data_q[7]$_DFF_P_} QN}
    {{eco_crowd_far_0100} {u_intake.class_low_data[425]$_DFF_P_} QN}
    {{eco_crowd_far_0101} {gen_bank[14].u_bank.read_data[42]$_DFF_P_} QN}
    {{eco_crowd_far_0102} {u_pack_xbar.crossbar_select[4][1]$_DFF_P_} QN}
    {{eco_crowd_far_0103} {gen_bank[10].u_bank.read_data[42]$_DFF_P_} QN}
    {{eco_crowd_far_0104} {gen_bank[15].u_bank.write_data_q[31]$_DFF_P_} QN}
    {{eco_crowd_far_0105} {u_desc_store.gen_sram[0].write_data[5]$_DFFE_PP_} QN}
    {{eco_crowd_far_0106} {u_intake.class_low_data[82]$_DFF_P_} QN}
    {{eco_crowd_far_0107} {u_intake.low_data[216]$_DFF_P_} QN}
    {{eco_crowd_far_0108} {gen_bank[9].u_bank.read_data[63]$_DFF_P_} QN}
    {{eco_crowd_far_0109} {u_intake.class_low_data[238]$_DFF_P_} QN}
    {{eco_crowd_far_0110} {u_intake.class_low_data[314]$_DFF_P_} QN}
    {{eco_crowd_far_0111} {u_pack_xbar.crossbar_data[350]$_DFF_P_} QN}
    {{eco_crowd_far_0112} {u_intake.class_high_data[480]$_DFF_P_} QN}
    {{eco_crowd_far_0113} {u_pack_xbar.crossbar_wrap[5]$_DFF_P_} QN}
    {{eco_crowd_far_0114} {u_intake.high_equal[15]$_DFF_P_} QN}
    {{eco_crowd_far_0115} {u_pack_xbar.crossbar_select[7][0]$_DFF_P_} QN}
    {{eco_crowd_far_0116} {u_intake.class_high_data[137]$_DFF_P_} QN}
    {{eco_crowd_far_0117} {u_formatter.sv_data[24]$_DFF_P_} QN}
    {{eco_crowd_far_0118} {gen_bank[10].u_bank.read_data[43]$_DFF_P_} QN}
    {{eco_crowd_far_0119} {u_intake.class_high_data[459]$_DFF_P_} QN}
    {{eco_crowd_far_0120} {u_pack_xbar.crossbar_data[6]$_DFF_P_} QN}
    {{eco_crowd_far_0121} {u_pack_xbar.crossbar_select[20][3]$_DFF_P_} QN}
    {{eco_crowd_far_0122} {u_sequencer.entry_words[0][12]$_DFFE_PP_} QN}
    {{eco_crowd_far_0123} {u_intake.high_data[5]$_DFF_P_} QN}
    {{eco_crowd_far_0124} {u_intake.low_data[350]$_DFF_P_} QN}
    {{eco_crowd_far_0125} {u_intake.head_data[255]$_DFF_P_} QN}
    {{eco_crowd_far_0126} {u_formatter.assembly[344]$_DFF_P_} QN}
    {{eco_crowd_far_0127} {u_intake.low_data[489]$_DFF_P_} QN}
    {{eco_crowd_far_0128} {gen_bank[15].u_bank.write_data_q[8]$_DFF_P_} QN}
    {{eco_crowd_far_0129} {gen_bank[13].u_bank.write_data_q[7]$_DFF_P_} QN}
    {{eco_crowd_far_0130} {u_formatter.sv_data[158]$_DFF_P_} QN}
    {{eco_crowd_far_0131} {u_intake.class_high_data[373]$_DFF_P_} QN}
    {{eco_crowd_far_0132} {gen_bank[15].u_bank.write_row_q[0]$_DFF_P_} QN}
    {{eco_crowd_far_0133} {u_formatter.sv_data[139]$_DFF_P_} QN}
    {{eco_crowd_far_0134} {u_intake.high_data[320]$_DFF_P_} QN}
    {{eco_crowd_far_0135} {u_intake.class_low_data[248]$_DFF_P_} QN}
    {{eco_crowd_far_0136} {u_expand_xbar.lane_data[376]$_DFF_P_} QN}
    {{eco_crowd_far_0137} {u_formatter.assembly[17]$_DFF_P_} QN}
    {{eco_crowd_far_0138} {u_formatter.header_words[0]$_DFFE_PP_} QN}
    {{eco_crowd_far_0139} {u_intake.head_data[196]$_DFF_P_} QN}
    {{eco_crowd_far_0140} {gen_bank[13].u_bank.read_fired$_DFF_P_} QN}
    {{eco_crowd_far_0141} {u_intake.high_data[418]$_DFF_P_} QN}
    {{eco_crowd_far_0142} {gen_bank[15].u_bank.write_data_q[18]$_DFF_P_} QN}
    {{eco_crowd_far_0143} {u_pack_xbar.crossbar_row_next[3]$_DFF_P_} QN}
    {{eco_crowd_far_0144} {gen_bank[15].u_bank.read_data[41]$_DFF_P_} QN}
    {{eco_crowd_far_0145} {u_expand_xbar.lane_data[398]$_DFF_P_} QN}
    {{eco_crowd_far_0146} {u_intake.low_data[315]$_DFF_P_} QN}
    {{eco_crowd_far_0147} {u_pack_xbar.crossbar_data[23]$_DFF_P_} QN}
    {{eco_crowd_far_0148} {gen_bank[1].u_bank.write_data_q[17]$_DFF_P_} QN}
    {{eco_crowd_far_0149} {u_formatter.assembly[385]$_DFF_P_} QN}
    {{eco_crowd_far_0150} {gen_bank[0].u_bank.write_data_q[44]$_DFF_P_} QN}
    {{eco_crowd_far_0151} {u_pack_xbar.crossbar_row[2]$_DFF_P_} QN}
    {{eco_crowd_far_0152} {gen_bank[12].u_bank.write_data_q[15]$_DFF_P_} QN}
    {{eco_crowd_far_0153} {u_intake.class_high_data[13]$_DFF_P_} QN}
    {{eco_crowd_far_0154} {u_intake.high_data[359]$_DFF_P_} QN}
    {{eco_crowd_far_0155} {u_intake.low_data[483]$_DFF_P_} QN}
    {{eco_crowd_far_0156} {u_formatter.assembly[178]$_DFF_P_} QN}
    {{eco_crowd_far_0157} {u_pack_xbar.crossbar_data[215]$_DFF_P_} QN}
    {{eco_crowd_far_0158} {u_intake.class_high_compact[24]$_DFF_P_} QN}
    {{eco_crowd_far_0159} {gen_bank[13].u_bank.write_data_q[15]$_DFF_P_} QN}
    {{eco_crowd_far_0160} {u_intake.class_low_data[196]$_DFF_P_} QN}
    {{eco_crowd_far_0161} {u_expand_xbar.bank_select[13][27]$_DFF_P_} QN}
    {{eco_crowd_far_0162} {u_pack_xbar.crossbar_data[319]$_DFF_P_} QN}
    {{eco_crowd_far_0163} {gen_bank[5].u_bank.write_data_q[2]$_DFF_P_} QN}
    {{eco_crowd_far_0164} {u_pack_xbar.crossbar_data[404]$_DFF_P_} QN}
    {{eco_crowd_far_0165} {gen_bank[10].u_bank.read_row_q[5]$_DFF_P_} QN}
    {{eco_crowd_far_0166} {gen_bank[13].u_bank.read_data[56]$_DFF_P_} QN}
    {{eco_crowd_far_0167} {gen_bank[5].u_bank.write_data_q[16]$_DFF_P_} QN}
    {{eco_crowd_far_0168} {u_intake.low_data[276]$_DFF_P_} QN}
    {{eco_crowd_far_0169} {u_formatter.assembly[431]$_DFF_P_} QN}
    {{eco_crowd_far_0170} {u_intake.class_high_data[56]$_DFF_P_} QN}
    {{eco_crowd_far_0171} {u_pack_xbar.crossbar_data[419]$_DFF_P_} QN}
    {{eco_crowd_far_0172} {u_intake.high_data[280]$_DFF_P_} QN}
    {{eco_crowd_far_0173} {u_formatter.sv_data[311]$_DFF_P_} QN}
    {{eco_crowd_far_0174} {u_expand_xbar.bank_select[15][0]$_DFF_P_} QN}
    {{eco_crowd_far_0175} {u_formatter.sv_data[74]$_DFF_P_} QN}
    {{eco_crowd_far_0176} {u_formatter.sv_data[30]$_DFF_P_} QN}
    {{eco_crowd_far_0177} {u_pack_xbar.crossbar_data[216]$_DFF_P_} QN}
    {{eco_crowd_far_0178} {u_intake.high_data[399]$_DFF_P_} QN}
    {{eco_crowd_far_0179} {u_pack_xbar.crossbar_row_next[5]$_DFF_P_} QN}
    {{eco_crowd_far_0180} {u_formatter.sv_data[368]$_DFF_P_} QN}
    {{eco_crowd_far_0181} {gen_bank[9].u_bank.read_data[9]$_DFF_P_} QN}
    {{eco_crowd_far_0182} {u_intake.head_data[99]$_DFF_P_} QN}
    {{eco_crowd_far_0183} {u_expand_xbar.decode_wrap[0][2]$_DFF_P_} QN}
    {{eco_crowd_far_0184} {gen_bank[13].u_bank.read_data[48]$_DFF_P_} QN}
    {{eco_crowd_far_0185} {u_intake.low_data[27]$_DFF_P_} QN}
    {{eco_crowd_far_0186} {u_intake.class_high_data[34]$_DFF_P_} QN}
    {{eco_crowd_far_0187} {u_formatter.sv_data[144]$_DFF_P_} QN}
    {{eco_crowd_far_0188} {u_formatter.head_valid$_DFFE_PP_} QN}
    {{eco_crowd_far_0189} {gen_bank[11].u_bank.write_row_q[2]$_DFF_P_} QN}
    {{eco_crowd_far_0190} {gen_bank[10].u_bank.write_data_q[34]$_DFF_P_} QN}
    {{eco_crowd_far_0191} {u_formatter.assembly[188]$_DFF_P_} QN}
    {{eco_crowd_far_0192} {gen_bank[10].u_bank.write_data_q[22]$_DFF_P_} QN}
    {{eco_crowd_far_0193} {u_pack_xbar.crossbar_enable[10]$_DFF_P_} QN}
    {{eco_crowd_far_0194} {u_intake.class_low_data[312]$_DFF_P_} QN}
    {{eco_crowd_far_0195} {gen_bank[13].u_bank.write_data_q[45]$_DFF_P_} QN}
    {{eco_crowd_far_0196} {u_intake.class_high_data[441]$_DFF_P_} QN}
    {{eco_crowd_far_0197} {u_intake.head_data[115]$_DFF_P_} QN}
    {{eco_crowd_far_0198} {u_formatter.entry_index[7]$_DFFE_PP_} QN}
    {{eco_crowd_far_0199} {u_intake.class_low_data[216]$_DFF_P_} QN}
    {{eco_crowd_far_0200} {u_formatter.assembly[115]$_DFF_P_} QN}
    {{eco_crowd_far_0201} {gen_bank[11].u_bank.read_data[57]$_DFF_P_} QN}
    {{eco_crowd_far_0202} {u_formatter.assembly[436]$_DFF_P_} QN}
    {{eco_crowd_far_0203} {u_intake.low_data[160]$_DFF_P_} QN}
    {{eco_crowd_far_0204} {u_expand_xbar.lane_data[71]$_DFF_P_} QN}
    {{eco_crowd_far_0205} {u_intake.high_data[195]$_DFF_P_} QN}
    {{eco_crowd_far_0206} {u_formatter.assembly[362]$_DFF_P_} QN}
    {{eco_crowd_far_0207} {u_formatter.assembly[378]$_DFF_P_} QN}
    {{eco_crowd_far_0208} {gen_bank[2].u_bank.write_data_q[17]$_DFF_P_} QN}
    {{eco_crowd_far_0209} {u_expand_xbar.lane_data[288]$_DFF_P_} QN}
    {{eco_crowd_far_0210} {u_desc_store.gen_sram[0].write_data[21]$_DFFE_PP_} QN}
    {{eco_crowd_far_0211} {u_formatter.sv_data[151]$_DFF_P_} QN}
    {{eco_crowd_far_0212} {u_intake.low_data[344]$_DFF_P_} QN}
    {{eco_crowd_far_0213} {u_formatter.written[6]$_DFFE_PP_} QN}
    {{eco_crowd_far_0214} {gen_bank[9].u_bank.read_data[61]$_DFF_P_} QN}
    {{eco_crowd_far_0215} {u_intake.head_data[187]$_DFF_P_} QN}
    {{eco_crowd_far_0216} {u_intake.high_data[216]$_DFF_P_} QN}
    {{eco_crowd_far_0217} {u_intake.class_low_data[278]$_DFF_P_} QN}
    {{eco_crowd_far_0218} {u_sequencer.entry_words[0][0]$_DFFE_PP_} QN}
    {{eco_crowd_far_0219} {gen_bank[8].u_bank.write_data_q[18]$_DFF_P_} QN}
    {{eco_crowd_far_0220} {u_intake.low_data[7]$_DFF_P_} QN}
    {{eco_crowd_far_0221} {gen_bank[10].u_bank.read_data[9]$_DFF_P_} QN}
    {{eco_crowd_far_0222} {gen_bank[14].u_bank.write_data_q[47]$_DFF_P_} QN}
    {{eco_crowd_far_0223} {u_expand_xbar.stage_column[0][12][1]$_DFF_P_} QN}
    {{eco_crowd_far_0224} {u_formatter.sv_data[180]$_DFF_P_} QN}
    {{eco_crowd_far_0225} {u_intake.low_data[488]$_DFF_P_} QN}
    {{eco_crowd_far_0226} {gen_bank[13].u_bank.read_row_q[4]$_DFF_P_} QN}
    {{eco_crowd_far_0227} {gen_bank[15].u_bank.read_data[27]$_DFF_P_} QN}
    {{eco_crowd_far_0228} {u_intake.low_data[302]$_DFF_P_} QN}
    {{eco_crowd_far_0229} {u_intake.low_data[161]$_DFF_P_} QN}
    {{eco_crowd_far_0230} {u_expand_xbar.bank_select[12][25]$_DFF_P_} QN}
    {{eco_crowd_far_0231} {u_intake.class_high_data[412]$_DFF_P_} QN}
    {{eco_crowd_far_0232} {u_pack_xbar.crossbar_data[11]$_DFF_P_} QN}
    {{eco_crowd_far_0233} {gen_bank[8].u_bank.write_mask_q[1]$_DFF_P_} QN}
    {{eco_crowd_far_0234} {u_intake.head_data[77]$_DFF_P_} QN}
    {{eco_crowd_far_0235} {gen_bank[0].u_bank.write_data_q[43]$_DFF_P_} QN}
    {{eco_crowd_far_0236} {u_intake.head_data[101]$_DFF_P_} QN}
    {{eco_crowd_far_0237} {u_pack_xbar.crossbar_data[300]$_DFF_P_} QN}
    {{eco_crowd_far_0238} {u_formatter.assembly[67]$_DFF_P_} QN}
    {{eco_crowd_far_0239} {u_formatter.assembly[403]$_DFF_P_} QN}
    {{eco_crowd_far_0240} {u_formatter.sv_data[78]$_DFF_P_} QN}
    {{eco_crowd_far_0241} {gen_bank[14].u_bank.read_data[5]$_DFF_P_} QN}
    {{eco_crowd_far_0242} {u_expand_xbar.bank_select[11][6]$_DFF_P_} QN}
    {{eco_crowd_far_0243} {u_pack_xbar.crossbar_select[8][1]$_DFF_P_} QN}
    {{eco_crowd_far_0244} {u_intake.class_high_data[250]$_DFF_P_} QN}
    {{eco_crowd_far_0245} {gen_bank[12].u_bank.read_fired$_DFF_P_} QN}
    {{eco_crowd_far_0246} {u_intake.high_data[282]$_DFF_P_} QN}
    {{eco_crowd_far_0247} {u_intake.class_low_data[344]$_DFF_P_} QN}
    {{eco_crowd_far_0248} {u_pack_xbar.crossbar_data[25]$_DFF_P_} QN}
    {{eco_crowd_far_0249} {u_expand_xbar.bank_select[11][15]$_DFF_P_} QN}
    {{eco_crowd_far_0250} {gen_bank[11].u_bank.write_data_q[7]$_DFF_P_} QN}
    {{eco_crowd_far_0251} {u_intake.class_high_compact[4]$_DFF_P_} QN}
    {{eco_crowd_far_0252} {u_intake.high_data[196]$_DFF_P_} QN}
    {{eco_crowd_far_0253} {u_formatter.popped[7]$_DFFE_PP_} QN}
    {{eco_crowd_far_0254} {u_intake.low_data[56]$_DFF_P_} QN}
    {{eco_crowd_far_0255} {u_formatter.descriptor_counted$_DFF_P_} QN}
    {{eco_crowd_far_0256} {u_formatter.sv_data[399]$_DFF_P_} QN}
    {{eco_crowd_far_0257} {u_formatter.sv_data[157]$_DFF_P_} QN}
    {{eco_crowd_far_0258} {gen_bank[4].u_bank.read_data[37]$_DFF_P_} QN}
    {{eco_crowd_far_0259} {u_intake.class_high_data[53]$_DFF_P_} QN}
    {{eco_crowd_far_0260} {u_pack_xbar.crossbar_data[145]$_DFF_P_} QN}
    {{eco_crowd_far_0261} {u_intake.high_data[49]$_DFF_P_} QN}
    {{eco_crowd_far_0262} {u_pack_xbar.crossbar_data[480]$_DFF_P_} QN}
    {{eco_crowd_far_0263} {u_intake.head_data[195]$_DFF_P_} QN}
    {{eco_crowd_far_0264} {gen_bank[13].u_bank.write_data_q[34]$_DFF_P_} QN}
    {{eco_crowd_far_0265} {u_intake.low_data[412]$_DFF_P_} QN}
    {{eco_crowd_far_0266} {u_intake.class_low_data[483]$_DFF_P_} QN}
    {{eco_crowd_far_0267} {u_formatter.assembly[337]$_DFF_P_} QN}
    {{eco_crowd_far_0268} {u_intake.high_data[114]$_DFF_P_} QN}
    {{eco_crowd_far_0269} {gen_bank[14].u_bank.write_data_q[38]$_DFF_P_} QN}
    {{eco_crowd_far_0270} {u_expand_xbar.stage_column[1][11][2]$_DFF_P_} QN}
    {{eco_crowd_far_0271} {u_formatter.sv_data[380]$_DFF_P_} QN}
    {{eco_crowd_far_0272} {u_intake.high_data[335]$_DFF_P_} QN}
    {{eco_crowd_far_0273} {u_pack_xbar.crossbar_data[366]$_DFF_P_} QN}
    {{eco_crowd_far_0274} {gen_bank[9].u_bank.read_row_q[5]$_DFF_P_} QN}
    {{eco_crowd_far_0275} {u_formatter.sv_data[102]$_DFF_P_} QN}
    {{eco_crowd_far_0276} {u_expand_xbar.lane_data[300]$_DFF_P_} QN}
    {{eco_crowd_far_0277} {u_intake.class_high_data[304]$_DFF_P_} QN}
    {{eco_crowd_far_0278} {u_expand_xbar.bank_select[8][15]$_DFF_P_} QN}
    {{eco_crowd_far_0279} {u_intake.head_data[100]$_DFF_P_} QN}
    {{eco_crowd_far_0280} {gen_bank[11].u_bank.write_data_q[42]$_DFF_P_} QN}
    {{eco_crowd_far_0281} {u_expand_xbar.bank_select[9][25]$_DFF_P_} QN}
    {{eco_crowd_far_0282} {u_intake.class_low_compact[19]$_DFF_P_} QN}
    {{eco_crowd_far_0283} {u_pack_xbar.committed[3]$_DFFE_PP_} QN}
    {{eco_crowd_far_0284} {gen_bank[8].u_bank.read_pending$_DFF_P_} QN}
    {{eco_crowd_far_0285} {u_formatter.write_beats[5]$_DFFE_PP_} QN}
    {{eco_crowd_far_0286} {u_intake.class_low_compact[48]$_DFF_P_} QN}
    {{eco_crowd_far_0287} {u_pack_xbar.crossbar_wrap[0]$_DFF_P_} QN}
    {{eco_crowd_far_0288} {u_pack_xbar.crossbar_data[180]$_DFF_P_} QN}
    {{eco_crowd_far_0289} {u_intake.high_data[262]$_DFF_P_} QN}
    {{eco_crowd_far_0290} {u_intake.class_high_data[293]$_DFF_P_} QN}
    {{eco_crowd_far_0291} {u_formatter.sv_data[60]$_DFF_P_} QN}
    {{eco_crowd_far_0292} {gen_bank[9].u_bank.read_data[8]$_DFF_P_} QN}
    {{eco_crowd_far_0293} {u_intake.class_high_compact[50]$_DFF_P_} QN}
    {{eco_crowd_far_0294} {u_intake.high_data[298]$_DFF_P_} QN}
    {{eco_crowd_far_0295} {gen_bank[13].u_bank.write_data_q[26]$_DFF_P_} QN}
    {{eco_crowd_far_0296} {gen_bank[9].u_bank.write_data_q[8]$_DFF_P_} QN}
    {{eco_crowd_far_0297} {gen_bank[13].u_bank.write_data_q[28]$_DFF_P_} QN}
    {{eco_crowd_far_0298} {u_intake.high_data[254]$_DFF_P_} QN}
    {{eco_crowd_far_0299} {u_formatter.sv_data[103]$_DFF_P_} QN}
}
set delta_moves {}
set delta_clock {{u_regs.port_request$_DFF_P_} CLK}
set delta_scan {{u_regs.port_request$_DFF_P_}}
