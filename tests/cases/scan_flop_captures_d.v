// Scan case: a flop of chain 3 has SE tied low
module calabar_ors (clk,
    rst_n,
    pclk,
    presetn,
    scan_en,
    scan_in,
    apb_psel,
    apb_penable,
    apb_pwrite,
    apb_paddr,
    apb_pwdata,
    enq_valid,
    enq_domain,
    enq_tag,
    cpl_valid,
    cpl_tag,
    cpl_domain,
    cpl_handle,
    cpl_length,
    crd_valid,
    crd_port,
    crd_count,
    scan_out,
    apb_prdata,
    apb_pready,
    apb_pslverr,
    enq_ready,
    cpl_ready,
    rel_valid,
    rel_port,
    rel_domain,
    rel_tag,
    rel_handle,
    rel_length,
    crd_ready);
 input clk;
 input rst_n;
 input pclk;
 input presetn;
 input scan_en;
 input [7:0] scan_in;
 input apb_psel;
 input apb_penable;
 input apb_pwrite;
 input [11:0] apb_paddr;
 input [31:0] apb_pwdata;
 input enq_valid;
 input [11:0] enq_domain;
 input [10:0] enq_tag;
 input cpl_valid;
 input [10:0] cpl_tag;
 input [11:0] cpl_domain;
 input [19:0] cpl_handle;
 input [13:0] cpl_length;
 input crd_valid;
 input [4:0] crd_port;
 input [8:0] crd_count;
 output [7:0] scan_out;
 output [31:0] apb_prdata;
 output apb_pready;
 output apb_pslverr;
 output enq_ready;
 output cpl_ready;
 output rel_valid;
 output [4:0] rel_port;
 output [11:0] rel_domain;
 output [10:0] rel_tag;
 output [19:0] rel_handle;
 output [13:0] rel_length;
 output crd_ready;
 wire scan_net_0_0;
 wire scan_net_0_1;
 wire scan_net_0_2;
 wire scan_net_1_0;
 wire scan_net_1_1;
 wire scan_net_1_2;
 wire scan_net_1_3;
 wire scan_net_2_0;
 wire scan_net_2_1;
 wire scan_net_2_2;
 wire scan_net_3_0;
 wire scan_net_3_1;
 wire scan_net_3_2;
 wire scan_net_3_3;
 wire scan_net_3_4;
 wire scan_net_4_0;
 wire scan_net_4_1;
 wire scan_net_4_2;
 wire scan_net_5_0;
 wire scan_net_5_1;
 wire scan_net_5_2;
 wire scan_net_5_3;
 wire scan_net_6_0;
 wire scan_net_6_1;
 wire scan_net_6_2;
 wire scan_net_7_0;
 wire scan_net_7_1;
 wire scan_net_7_2;

 SDFHx1_ASAP7_75t_L \u_ready_finder.g_slot[0].mask_r[0]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_0_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_ready_finder.g_slot[1].mask_r[0]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_0_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_0_0));
 SDFHx1_ASAP7_75t_L \u_ready_finder.g_slot[2].mask_r[0]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_0_2),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_0_1));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(scan_net_0_2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \u_credit.count_q[0]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_1_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \u_credit.count_q[1]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_1_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_1_0));
 SDFHx1_ASAP7_75t_L \u_credit.count_q[2]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_1_2),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_1_1));
 SDFHx1_ASAP7_75t_L \u_credit.count_q[3]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_1_3),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_1_2));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(scan_net_1_3),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L \u_enqueue.tag_q[0]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_2_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \u_enqueue.tag_q[1]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_2_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_2_0));
 SDFHx1_ASAP7_75t_L \u_enqueue.tag_q[2]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_2_2),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_2_1));
 BUFx2_ASAP7_75t_R scan_out_buffer_2 (.A(scan_net_2_2),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_L \g_state_bank[0].u_state_bank.queue[0]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_3_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L \g_state_bank[0].u_state_bank.queue[1]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_3_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_3_0));
 SDFHx1_ASAP7_75t_L \g_state_bank[0].u_state_bank.queue[2]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_3_2),
    .D(rst_n),
    .SE(1'b0),
    .SI(scan_net_3_1));
 SDFHx1_ASAP7_75t_L \g_state_bank[0].u_state_bank.queue[3]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_3_3),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_3_2));
 SDFHx1_ASAP7_75t_L \g_state_bank[0].u_state_bank.queue[4]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_3_4),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_3_3));
 BUFx2_ASAP7_75t_R scan_out_buffer_3 (.A(scan_net_3_4),
    .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_L \g_state_bank[1].u_state_bank.queue[0]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_4_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L \g_state_bank[1].u_state_bank.queue[1]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_4_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_4_0));
 SDFHx1_ASAP7_75t_L \g_state_bank[1].u_state_bank.queue[2]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_4_2),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_4_1));
 BUFx2_ASAP7_75t_R scan_out_buffer_4 (.A(scan_net_4_2),
    .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_L \u_release_engine.peek_q[0]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_5_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L \u_release_engine.peek_q[1]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_5_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_5_0));
 SDFHx1_ASAP7_75t_L \u_release_engine.peek_q[2]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_5_2),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_5_1));
 SDFHx1_ASAP7_75t_L \u_release_engine.peek_q[3]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_5_3),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_5_2));
 BUFx2_ASAP7_75t_R scan_out_buffer_5 (.A(scan_net_5_3),
    .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_L \u_completion.tag_q[0]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_6_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_L \u_completion.tag_q[1]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_6_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_6_0));
 SDFHx1_ASAP7_75t_L \u_completion.tag_q[2]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_6_2),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_6_1));
 BUFx2_ASAP7_75t_R scan_out_buffer_6 (.A(scan_net_6_2),
    .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_L \u_apb_regs.quantum[0]$_SDFFE_PN0P_  (.CLK(pclk),
    .QN(scan_net_7_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_L \u_apb_regs.quantum[1]$_SDFFE_PN0P_  (.CLK(pclk),
    .QN(scan_net_7_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_7_0));
 SDFHx1_ASAP7_75t_L \u_apb_regs.quantum[2]$_SDFFE_PN0P_  (.CLK(pclk),
    .QN(scan_net_7_2),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_7_1));
 BUFx2_ASAP7_75t_R scan_out_buffer_7 (.A(scan_net_7_2),
    .Y(scan_out[7]));
endmodule
