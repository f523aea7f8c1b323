// Jialing-DFE chip with pad ring

module jialing_chip #(
    parameter int LANES = 4
) (
    input  logic       core_clk,
    input  logic       fe_clk,
    input  logic       spi_sck,
    input  logic       rst_n,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic [3:0] scan_in,
    output logic [3:0] scan_out,
    input  logic       fe_frame,
    input  logic       fe_valid,
    input  logic [7:0] fe_data,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    output logic       out_clk,
    output logic [7:0] out_data,
    output logic       out_valid,
    output logic       irq
);

    logic       core_clk_core;
    logic       fe_clk_core;
    logic       spi_sck_core;
    logic       rst_n_core;
    logic       test_mode_core;
    logic       scan_en_core;
    logic [3:0] scan_in_core;
    logic [3:0] scan_out_core;
    logic       fe_frame_core;
    logic       fe_valid_core;
    logic [7:0] fe_data_core;
    logic       spi_cs_n_core;
    logic       spi_mosi_core;
    logic       spi_miso_core;
    logic       out_clk_core;
    logic [7:0] out_data_core;
    logic       out_valid_core;
    logic       irq_core;

    // South row, front-end bus
    (* keep *) sg13g2_IOPadIn u_pad_fe_clk (.pad(fe_clk), .p2c(fe_clk_core));
    (* keep *) sg13g2_IOPadIn u_pad_fe_frame (.pad(fe_frame), .p2c(fe_frame_core));
    (* keep *) sg13g2_IOPadIn u_pad_fe_valid (.pad(fe_valid), .p2c(fe_valid_core));
    (* keep *) sg13g2_IOPadIn u_pad_fe_data_7 (.pad(fe_data[7]), .p2c(fe_data_core[7]));
    (* keep *) sg13g2_IOPadIn u_pad_fe_data_6 (.pad(fe_data[6]), .p2c(fe_data_core[6]));
    (* keep *) sg13g2_IOPadIn u_pad_fe_data_5 (.pad(fe_data[5]), .p2c(fe_data_core[5]));
    (* keep *) sg13g2_IOPadIn u_pad_fe_data_4 (.pad(fe_data[4]), .p2c(fe_data_core[4]));
    (* keep *) sg13g2_IOPadIn u_pad_fe_data_3 (.pad(fe_data[3]), .p2c(fe_data_core[3]));
    (* keep *) sg13g2_IOPadIn u_pad_fe_data_2 (.pad(fe_data[2]), .p2c(fe_data_core[2]));
    (* keep *) sg13g2_IOPadIn u_pad_fe_data_1 (.pad(fe_data[1]), .p2c(fe_data_core[1]));
    (* keep *) sg13g2_IOPadIn u_pad_fe_data_0 (.pad(fe_data[0]), .p2c(fe_data_core[0]));

    // South row, I/O supply pair
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

    // South row, output bus
    (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_0 (.c2p(out_data_core[0]), .pad(out_data[0]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_1 (.c2p(out_data_core[1]), .pad(out_data[1]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_2 (.c2p(out_data_core[2]), .pad(out_data[2]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_3 (.c2p(out_data_core[3]), .pad(out_data[3]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_4 (.c2p(out_data_core[4]), .pad(out_data[4]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_5 (.c2p(out_data_core[5]), .pad(out_data[5]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_6 (.c2p(out_data_core[6]), .pad(out_data[6]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_7 (.c2p(out_data_core[7]), .pad(out_data[7]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_out_valid (.c2p(out_valid_core), .pad(out_valid));
    (* keep *) sg13g2_IOPadOut16mA u_pad_out_clk (.c2p(out_clk_core), .pad(out_clk));

    // West side, clock, reset, test and SPI
    (* keep *) sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
    (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
    (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
    (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
    (* keep *) sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_core));
    (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
    (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
    (* keep *) sg13g2_IOPadOut16mA u_pad_spi_miso (.c2p(spi_miso_core), .pad(spi_miso));

    // West side supplies
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_2 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west_2 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

    // North side, scan inputs and interrupt
    (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
    (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
    (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
    (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_irq (.c2p(irq_core), .pad(irq));

    // North side supplies
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_1 ();

    // East side, scan outputs
    (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_0 (.c2p(scan_out_core[0]), .pad(scan_out[0]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_1 (.c2p(scan_out_core[1]), .pad(scan_out[1]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_2 (.c2p(scan_out_core[2]), .pad(scan_out[2]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_3 (.c2p(scan_out_core[3]), .pad(scan_out[3]));

    // East side supplies
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_2 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east_2 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();

    // Core
    jialing_core #(
        .LANES (LANES)
    ) u_core (
        .core_clk  (core_clk_core),
        .fe_clk    (fe_clk_core),
        .spi_sck   (spi_sck_core),
        .rst_n     (rst_n_core),
        .test_mode (test_mode_core),
        .scan_en   (scan_en_core),
        .scan_in   (scan_in_core),
        .scan_out  (scan_out_core),
        .fe_frame  (fe_frame_core),
        .fe_valid  (fe_valid_core),
        .fe_data   (fe_data_core),
        .spi_cs_n  (spi_cs_n_core),
        .spi_mosi  (spi_mosi_core),
        .spi_miso  (spi_miso_core),
        .out_clk   (out_clk_core),
        .out_data  (out_data_core),
        .out_valid (out_valid_core),
        .irq       (irq_core)
    );

endmodule
