// Staging banks

module twe_staging (
    input  wire         clk,
    input  wire         write,
    input  wire         write_bank,
    input  wire [7:0]   write_row,
    input  wire [511:0] write_data,
    input  wire         read,
    input  wire         read_bank,
    input  wire [7:0]   read_row,
    output wire         read_accept,
    output wire [511:0] read_data
);

    wire         write_a;
    wire         write_b;
    wire         enable_a;
    wire         enable_b;
    wire [7:0]   address_a;
    wire [7:0]   address_b;
    wire [511:0] read_data_a;
    wire [511:0] read_data_b;
    reg          read_bank_last;

    // Write wins the bank
    assign write_a = write && !write_bank;
    assign write_b = write && write_bank;
    assign read_accept = !(write && write_bank == read_bank);

    assign enable_a = write_a || (read && !read_bank);
    assign enable_b = write_b || (read && read_bank);
    assign address_a = write_a ? write_row : read_row;
    assign address_b = write_b ? write_row : read_row;

    // Select the bank read at the last edge
    always @(posedge clk) begin
        read_bank_last <= read_bank;
    end

    assign read_data = read_bank_last ? read_data_b : read_data_a;

    // SRAMs, banks interleaved
    twe_staging_ram u_ram_a0 (
        .clk        (clk),
        .enable     (enable_a),
        .write      (write_a),
        .address    (address_a),
        .write_data (write_data[127:0]),
        .read_data  (read_data_a[127:0])
    );

    twe_staging_ram u_ram_b0 (
        .clk        (clk),
        .enable     (enable_b),
        .write      (write_b),
        .address    (address_b),
        .write_data (write_data[127:0]),
        .read_data  (read_data_b[127:0])
    );

    twe_staging_ram u_ram_a1 (
        .clk        (clk),
        .enable     (enable_a),
        .write      (write_a),
        .address    (address_a),
        .write_data (write_data[255:128]),
        .read_data  (read_data_a[255:128])
    );

    twe_staging_ram u_ram_b1 (
        .clk        (clk),
        .enable     (enable_b),
        .write      (write_b),
        .address    (address_b),
        .write_data (write_data[255:128]),
        .read_data  (read_data_b[255:128])
    );

    twe_staging_ram u_ram_a2 (
        .clk        (clk),
        .enable     (enable_a),
        .write      (write_a),
        .address    (address_a),
        .write_data (write_data[383:256]),
        .read_data  (read_data_a[383:256])
    );

    twe_staging_ram u_ram_b2 (
        .clk        (clk),
        .enable     (enable_b),
        .write      (write_b),
        .address    (address_b),
        .write_data (write_data[383:256]),
        .read_data  (read_data_b[383:256])
    );

    twe_staging_ram u_ram_a3 (
        .clk        (clk),
        .enable     (enable_a),
        .write      (write_a),
        .address    (address_a),
        .write_data (write_data[511:384]),
        .read_data  (read_data_a[511:384])
    );

    twe_staging_ram u_ram_b3 (
        .clk        (clk),
        .enable     (enable_b),
        .write      (write_b),
        .address    (address_b),
        .write_data (write_data[511:384]),
        .read_data  (read_data_b[511:384])
    );

endmodule
