register u_apb_bridge.response_data[0]
register u_apb_bridge.response_data[1]
