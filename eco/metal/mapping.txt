# Read-only decode of the write address, joined to the write error of the B response. With the base's error
# for words above 13, a write is refused when bit 3 is set or the word is 1.
register u_axi_slave.axi_bresp[1]_reg
signal a0 u_axi_slave.write_address[0]
signal a1 u_axi_slave.write_address[1]
signal a2 u_axi_slave.write_address[2]
signal a3 u_axi_slave.write_address[3]
gate nor2 low A=a1 B=a2
gate aoi21 refused_n A1=a0 A2=low B=a3
term refused_n inverted

# write-only decode of the read address (word 7, DESC_COMMIT), joined to the read error of the R response
register u_axi_slave.axi_rresp[1]_reg
signal a0 axi_araddr[2]
signal a1 axi_araddr[3]
signal a2 axi_araddr[4]
signal a3 axi_araddr[5]
gate nand2 middle_n A=a1 B=a2
gate nor2 middle A=a3 B=middle_n
gate nand2 refused_n A=middle B=a0
term refused_n inverted
