# port reference
# Sign-off put the front end's port reference 10.3 ps earlier than the tree
# stage's, and the repairs on global routes left tb_address[7] and fwd_data[103]
# short against it (run route_front_03). The route stage therefore takes its
# reference on global routes.
set route_port_reference global
