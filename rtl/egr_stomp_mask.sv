// Stomp mask of revision A: 32 kept inverters from the FCS net to a stomp register
module egr_stomp_mask (
  input  logic [31:0] fcs,
  output logic [31:0] stomped
);

  // Each bit is its own cell, so revision B can bypass the inverters of the 16 bits
  // where 0x5354_4F4D is zero by changing metal alone.
  INVx1_ASAP7_75t_R u_inv_0 (.A(fcs[0]), .Y(stomped[0]));
  INVx1_ASAP7_75t_R u_inv_1 (.A(fcs[1]), .Y(stomped[1]));
  INVx1_ASAP7_75t_R u_inv_2 (.A(fcs[2]), .Y(stomped[2]));
  INVx1_ASAP7_75t_R u_inv_3 (.A(fcs[3]), .Y(stomped[3]));
  INVx1_ASAP7_75t_R u_inv_4 (.A(fcs[4]), .Y(stomped[4]));
  INVx1_ASAP7_75t_R u_inv_5 (.A(fcs[5]), .Y(stomped[5]));
  INVx1_ASAP7_75t_R u_inv_6 (.A(fcs[6]), .Y(stomped[6]));
  INVx1_ASAP7_75t_R u_inv_7 (.A(fcs[7]), .Y(stomped[7]));
  INVx1_ASAP7_75t_R u_inv_8 (.A(fcs[8]), .Y(stomped[8]));
  INVx1_ASAP7_75t_R u_inv_9 (.A(fcs[9]), .Y(stomped[9]));
  INVx1_ASAP7_75t_R u_inv_10 (.A(fcs[10]), .Y(stomped[10]));
  INVx1_ASAP7_75t_R u_inv_11 (.A(fcs[11]), .Y(stomped[11]));
  INVx1_ASAP7_75t_R u_inv_12 (.A(fcs[12]), .Y(stomped[12]));
  INVx1_ASAP7_75t_R u_inv_13 (.A(fcs[13]), .Y(stomped[13]));
  INVx1_ASAP7_75t_R u_inv_14 (.A(fcs[14]), .Y(stomped[14]));
  INVx1_ASAP7_75t_R u_inv_15 (.A(fcs[15]), .Y(stomped[15]));
  INVx1_ASAP7_75t_R u_inv_16 (.A(fcs[16]), .Y(stomped[16]));
  INVx1_ASAP7_75t_R u_inv_17 (.A(fcs[17]), .Y(stomped[17]));
  INVx1_ASAP7_75t_R u_inv_18 (.A(fcs[18]), .Y(stomped[18]));
  INVx1_ASAP7_75t_R u_inv_19 (.A(fcs[19]), .Y(stomped[19]));
  INVx1_ASAP7_75t_R u_inv_20 (.A(fcs[20]), .Y(stomped[20]));
  INVx1_ASAP7_75t_R u_inv_21 (.A(fcs[21]), .Y(stomped[21]));
  INVx1_ASAP7_75t_R u_inv_22 (.A(fcs[22]), .Y(stomped[22]));
  INVx1_ASAP7_75t_R u_inv_23 (.A(fcs[23]), .Y(stomped[23]));
  INVx1_ASAP7_75t_R u_inv_24 (.A(fcs[24]), .Y(stomped[24]));
  INVx1_ASAP7_75t_R u_inv_25 (.A(fcs[25]), .Y(stomped[25]));
  INVx1_ASAP7_75t_R u_inv_26 (.A(fcs[26]), .Y(stomped[26]));
  INVx1_ASAP7_75t_R u_inv_27 (.A(fcs[27]), .Y(stomped[27]));
  INVx1_ASAP7_75t_R u_inv_28 (.A(fcs[28]), .Y(stomped[28]));
  INVx1_ASAP7_75t_R u_inv_29 (.A(fcs[29]), .Y(stomped[29]));
  INVx1_ASAP7_75t_R u_inv_30 (.A(fcs[30]), .Y(stomped[30]));
  INVx1_ASAP7_75t_R u_inv_31 (.A(fcs[31]), .Y(stomped[31]));

endmodule
