# An access stays open until reg_ack rises for it. The register port's
# port_open loads take | (port_open & !served), from the o21ai _4967_ with
# !port_open on A1, served (the xnor _4966_ of request_phase and the
# synchronized served phase) on A2 and !take on B1. Its A2 moves to
# served & reg_req, from a NAND2 and an inverter of the register cluster c0,
# some 250 um away. net2602 is reg_req's input buffer.

spare spare_c0_nand0
spare spare_c0_inv0

# Served with reg_req high
net eco_served_request_n
net eco_served_request
connect spare_c0_nand0/A u_register_port._2487_
connect spare_c0_nand0/B net2602
connect spare_c0_nand0/Y eco_served_request_n
connect spare_c0_inv0/A eco_served_request_n
connect spare_c0_inv0/Y eco_served_request

# Next state of port_open
connect u_register_port._4967_/A2 eco_served_request
