### bridge image, seed 4

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 64643 | 83640 |
| TRELLIS_FF | 30606 | 83640 |
| TRELLIS_RAMW | 460 | 10455 |
| DP16KD | 128 | 208 |
| DCCA | 12 | 56 |
| EHXPLLL | 1 | 4 |
| TRELLIS_IO | 122 | 365 |
| IOLOGIC | 88 | 224 |
| MULT18X18D | 0 | 156 |

| Clock | Constraint (MHz) | Achieved (MHz) | Result |
|---|---|---|---|
| $glbnet$core_clk | 62.50 | 65.64 | met |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 144.13 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 164.12 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 163.37 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 164.15 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 177.56 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 176.34 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 160.41 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 156.15 | met |
| $glbnet$tx_clk | 125.00 | 160.93 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 174.49 | met |

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.60 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.40 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 4.10 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 2.47 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 2.23 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.76 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 2.07 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 3.21 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 5.87 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 4.43 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.30 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.09 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.11 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.30 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.30 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.30 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.31 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.36 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 3.79 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.00 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.


0 failed
