a9a0cee5a514d3dc151d2d8e23914996cff4649fd007870f976584a963c8bf8a  build/flow/12_final.def
