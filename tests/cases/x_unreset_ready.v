// X case: the enq_ready register has no reset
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
 wire tie_low;
 wire enq_ready_qn;
 wire cpl_ready_qn;
 wire crd_ready_qn;
 wire rel_valid_qn;
 wire apb_pready_qn;

 TIELOx1_ASAP7_75t_R tie_low_cell (.L(tie_low));
 SDFHx1_ASAP7_75t_L \u_enqueue.enq_ready_q$_DFF_P_  (.CLK(clk),
    .QN(enq_ready_qn),
    .D(enq_ready),
    .SE(scan_en),
    .SI(tie_low));
 INVx1_ASAP7_75t_R enq_ready_inverter (.A(enq_ready_qn),
    .Y(enq_ready));
 SDFHx1_ASAP7_75t_L \u_completion.cpl_ready_q$_DFF_P_  (.CLK(clk),
    .QN(cpl_ready_qn),
    .D(rst_n),
    .SE(scan_en),
    .SI(tie_low));
 INVx1_ASAP7_75t_R cpl_ready_inverter (.A(cpl_ready_qn),
    .Y(cpl_ready));
 SDFHx1_ASAP7_75t_L \u_credit.crd_ready_q$_DFF_P_  (.CLK(clk),
    .QN(crd_ready_qn),
    .D(rst_n),
    .SE(scan_en),
    .SI(tie_low));
 INVx1_ASAP7_75t_R crd_ready_inverter (.A(crd_ready_qn),
    .Y(crd_ready));
 SDFHx1_ASAP7_75t_L \u_release_engine.rel_valid_q$_DFF_P_  (.CLK(clk),
    .QN(rel_valid_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(tie_low));
 INVx1_ASAP7_75t_R rel_valid_inverter (.A(rel_valid_qn),
    .Y(rel_valid));
 SDFHx1_ASAP7_75t_L \u_apb_regs.apb_pready_q$_DFF_P_  (.CLK(pclk),
    .QN(apb_pready_qn),
    .D(presetn),
    .SE(scan_en),
    .SI(tie_low));
 INVx1_ASAP7_75t_R apb_pready_inverter (.A(apb_pready_qn),
    .Y(apb_pready));
 assign apb_pslverr = tie_low;
 assign scan_out[0] = tie_low;
 assign scan_out[1] = tie_low;
 assign scan_out[2] = tie_low;
 assign scan_out[3] = tie_low;
 assign scan_out[4] = tie_low;
 assign scan_out[5] = tie_low;
 assign scan_out[6] = tie_low;
 assign scan_out[7] = tie_low;
endmodule
