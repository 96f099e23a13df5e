// TSV lane exchange
package tdp_tsv_pkg;

  // Lanes seen at each channel's field, 306 per PC, PC1 above PC0
  logic [611:0] write_lanes [8] = '{default: '0};
  logic [611:0] read_lanes [8] = '{default: '0};

endpackage
