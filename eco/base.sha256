1612a486d35fc7344095444729f9bc64920cfe88922d3a8f3fbba6210896a14f  build/flow/12_final.def
