set spare_sets(base) {{inv INVx2_ASAP7_75t_R 5} {buf BUFx2_ASAP7_75t_R 1} {nand2 NAND2x2_ASAP7_75t_R 1} {nor2 NOR2x2_ASAP7_75t_R 1} {and2 AND2x2_ASAP7_75t_R 1} {or2 OR2x2_ASAP7_75t_R 1} {ao21 AO21x2_ASAP7_75t_R 1} {oa21 OA21x2_ASAP7_75t_R 1} {ao22 AO22x2_ASAP7_75t_R 6} {oa22 OA22x2_ASAP7_75t_R 2} {xor2 XOR2x2_ASAP7_75t_R 1} {flop SDFHx1_ASAP7_75t_R 3} {gate ICGx2_ASAP7_75t_R 1}}
set spare_reach(fit,inv) 5
set spare_reach(fit,buf) 5
set spare_reach(fit,nand2) 5
set spare_reach(fit,nor2) 5
set spare_reach(fit,and2) 5
set spare_reach(fit,or2) 5
set spare_reach(fit,ao21) 5
set spare_reach(fit,oa21) 5
set spare_reach(fit,ao22) 5
set spare_reach(fit,oa22) 5
set spare_reach(fit,xor2) 5
set spare_reach(merge,inv) 5
set spare_reach(merge,buf) 5
set spare_reach(merge,nand2) 5
set spare_reach(merge,nor2) 5
set spare_reach(merge,and2) 5
set spare_reach(merge,or2) 5
set spare_reach(merge,ao21) 5
set spare_reach(merge,oa21) 5
set spare_reach(merge,ao22) 5
set spare_reach(merge,oa22) 5
set spare_reach(merge,xor2) 5
set spare_reach(rest,inv) 5
set spare_reach(rest,buf) 5
set spare_reach(rest,nand2) 5
set spare_reach(rest,nor2) 5
set spare_reach(rest,and2) 5
set spare_reach(rest,or2) 5
set spare_reach(rest,ao21) 5
set spare_reach(rest,oa21) 5
set spare_reach(rest,ao22) 5
set spare_reach(rest,oa22) 5
set spare_reach(rest,xor2) 5
set spare_least 100000
set spare_clearance 2.5
set spare_regions {
  {fit {u_lanes.*} 5 {base} clk}
  {merge {u_sweep.*} 5 {base} clk}
  {rest {*} 5 {base} clk}
}
