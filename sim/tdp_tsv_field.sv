// TSV field model
module tdp_tsv_field (
  input  logic         ck,
  input  logic [611:0] wr_lane,
  output logic [611:0] rd_lane
);

  int channel = -1;

  // Take the digit that follows g_channel in the instance path. RTL names it g_channel[c],
  // netlists g_channel_c_ or an escaped \g_channel[c] , so up to three separators are skipped.
  function automatic int channel_from_path(string path);
    string key = "g_channel";
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        for (int j = i + key.len(); j < path.len() && j <= i + key.len() + 3; j++) begin
          byte c = path.getc(j);
          if (c >= "0" && c <= "7")
            return c - "0";
        end
      end
    end
    return -1;
  endfunction

  initial begin
    channel = channel_from_path($sformatf("%m"));
    if (channel < 0)
      $error("tdp_tsv_field: no channel number in %m");
  end

  // Pass lanes through the package
  always @(wr_lane or channel)
    if (channel >= 0)
      tdp_tsv_pkg::write_lanes[channel] = wr_lane;

  assign rd_lane = (channel >= 0) ? tdp_tsv_pkg::read_lanes[channel] : '0;

endmodule
