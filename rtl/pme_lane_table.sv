// Lane character-position table
module pme_lane_table (
    input  logic         clk,
    input  logic         enable,
    input  logic         write_enable,
    input  logic [7:0]   address,
    input  logic [255:0] write_data,
    output logic [255:0] read_data
);

    // Bits 0 to 127, south row
    pme_sram u_low (
        .clk          (clk),
        .enable       (enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data[127:0]),
        .read_data    (read_data[127:0])
    );

    // Bits 128 to 255, north row
    pme_sram u_high (
        .clk          (clk),
        .enable       (enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data[255:128]),
        .read_data    (read_data[255:128])
    );

endmodule
