module ofec_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        set_valid,
  input  logic        set_restart,
  input  logic        stat_accept,
  input  logic        stat_drop,
  input  logic        stat_slip,
  input  logic        stat_locked,
  output logic        cfg_enable,
  output logic        cfg_align,
  output logic        cfg_relock
);

  logic             request;
  logic             request_snapshot;
  logic [1:0]       send_enable;
  logic [1:0]       send_align;
  logic [1:0]       send_relock;
  logic             send_select;
  logic             acknowledge;
  logic             restart;
  logic             configured;
  logic [3:0][31:0] snapshot;
  logic [3:0][31:0] counts;

  // hclk side
  ofec_regs_bus u_bus (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hwdata           (hwdata),
    .hready           (hready),
    .rst_n            (port_rst_n),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .request          (request),
    .request_snapshot (request_snapshot),
    .send_enable      (send_enable),
    .send_align       (send_align),
    .send_relock      (send_relock),
    .send_select      (send_select),
    .acknowledge      (acknowledge),
    .configured       (configured),
    .locked           (stat_locked),
    .snapshot         (snapshot)
  );

  // clk side
  ofec_regs_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .request          (request),
    .request_snapshot (request_snapshot),
    .send_enable      (send_enable),
    .send_align       (send_align),
    .send_relock      (send_relock),
    .send_select      (send_select),
    .counts           (counts),
    .acknowledge      (acknowledge),
    .restart          (restart),
    .configured       (configured),
    .snapshot         (snapshot),
    .cfg_enable       (cfg_enable),
    .cfg_align        (cfg_align),
    .cfg_relock       (cfg_relock)
  );

  ofec_regs_counters u_counters (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (restart),
    .set_valid   (set_valid),
    .set_restart (set_restart),
    .stat_accept (stat_accept),
    .stat_drop   (stat_drop),
    .stat_slip   (stat_slip),
    .counts      (counts)
  );

endmodule
