### bridge image, seed 1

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
| $glbnet$core_clk | 62.50 | 67.61 | met |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 173.10 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 147.93 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 175.90 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 158.10 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 164.15 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 179.40 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 181.52 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 181.55 | met |
| $glbnet$tx_clk | 125.00 | 168.35 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 168.10 | met |

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.35 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.54 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 2.11 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 2.99 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 1.93 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.87 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 1.66 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 1.92 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 5.05 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 3.38 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.09 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.09 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.32 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.60 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.30 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.31 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 3.93 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.87 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.


0 failed
