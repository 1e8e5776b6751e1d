[power]
sources.VDD = [
  ["M9", 19.260, 15.390],
  ["M9", 19.260, 19.390],
  ["M9", 19.260, 23.390],
  ["M9", 19.260, 27.390],
  ["M9", 11.364, 15.390],
  ["M9", 11.364, 19.390],
  ["M9", 11.364, 23.390],
  ["M9", 11.364, 27.390],
  ["M9", 19.260, 115.390],
  ["M9", 19.260, 119.390],
  ["M9", 19.260, 123.390],
  ["M9", 19.260, 127.390],
  ["M9", 11.364, 115.390],
  ["M9", 11.364, 119.390],
  ["M9", 11.364, 123.390],
  ["M9", 11.364, 127.390],
  ["M9", 66.636, 65.390],
  ["M9", 66.636, 69.390],
  ["M9", 66.636, 73.390],
  ["M9", 66.636, 77.390],
  ["M9", 58.740, 65.390],
  ["M9", 58.740, 69.390],
  ["M9", 58.740, 73.390],
  ["M9", 58.740, 77.390],
  ["M9", 66.636, 165.390],
  ["M9", 66.636, 169.390],
  ["M9", 66.636, 173.390],
  ["M9", 66.636, 177.390],
  ["M9", 58.740, 165.390],
  ["M9", 58.740, 169.390],
  ["M9", 58.740, 173.390],
  ["M9", 58.740, 177.390],
  ["M9", 114.012, 15.390],
  ["M9", 114.012, 19.390],
  ["M9", 114.012, 23.390],
  ["M9", 114.012, 27.390],
  ["M9", 114.012, 115.390],
  ["M9", 114.012, 119.390],
  ["M9", 114.012, 123.390],
  ["M9", 114.012, 127.390],
  ["M9", 169.284, 65.390],
  ["M9", 169.284, 69.390],
  ["M9", 169.284, 73.390],
  ["M9", 169.284, 77.390],
  ["M9", 161.388, 65.390],
  ["M9", 161.388, 69.390],
  ["M9", 161.388, 73.390],
  ["M9", 161.388, 77.390],
  ["M9", 169.284, 165.390],
  ["M9", 169.284, 169.390],
  ["M9", 169.284, 173.390],
  ["M9", 169.284, 177.390],
  ["M9", 161.388, 165.390],
  ["M9", 161.388, 169.390],
  ["M9", 161.388, 173.390],
  ["M9", 161.388, 177.390],
  ["M9", 216.660, 15.390],
  ["M9", 216.660, 19.390],
  ["M9", 216.660, 23.390],
  ["M9", 216.660, 27.390],
  ["M9", 208.764, 15.390],
  ["M9", 208.764, 19.390],
  ["M9", 208.764, 23.390],
  ["M9", 208.764, 27.390],
  ["M9", 216.660, 115.390],
  ["M9", 216.660, 119.390],
  ["M9", 216.660, 123.390],
  ["M9", 216.660, 127.390],
  ["M9", 208.764, 115.390],
  ["M9", 208.764, 119.390],
  ["M9", 208.764, 123.390],
  ["M9", 208.764, 127.390],
  ["M9", 264.036, 65.390],
  ["M9", 264.036, 69.390],
  ["M9", 264.036, 73.390],
  ["M9", 264.036, 77.390],
  ["M9", 264.036, 165.390],
  ["M9", 264.036, 169.390],
  ["M9", 264.036, 173.390],
  ["M9", 264.036, 177.390],
  ["M9", 319.308, 15.390],
  ["M9", 319.308, 19.390],
  ["M9", 319.308, 23.390],
  ["M9", 319.308, 27.390],
  ["M9", 311.412, 15.390],
  ["M9", 311.412, 19.390],
  ["M9", 311.412, 23.390],
  ["M9", 311.412, 27.390],
  ["M9", 319.308, 115.390],
  ["M9", 319.308, 119.390],
  ["M9", 319.308, 123.390],
  ["M9", 319.308, 127.390],
  ["M9", 311.412, 115.390],
  ["M9", 311.412, 119.390],
  ["M9", 311.412, 123.390],
  ["M9", 311.412, 127.390],
  ["M9", 366.684, 65.390],
  ["M9", 366.684, 69.390],
  ["M9", 366.684, 73.390],
  ["M9", 366.684, 77.390],
  ["M9", 358.788, 65.390],
  ["M9", 358.788, 69.390],
  ["M9", 358.788, 73.390],
  ["M9", 358.788, 77.390],
  ["M9", 366.684, 165.390],
  ["M9", 366.684, 169.390],
  ["M9", 366.684, 173.390],
  ["M9", 366.684, 177.390],
  ["M9", 358.788, 165.390],
  ["M9", 358.788, 169.390],
  ["M9", 358.788, 173.390],
  ["M9", 358.788, 177.390],
  ["M9", 414.060, 15.390],
  ["M9", 414.060, 19.390],
  ["M9", 414.060, 23.390],
  ["M9", 414.060, 27.390],
  ["M9", 414.060, 115.390],
  ["M9", 414.060, 119.390],
  ["M9", 414.060, 123.390],
  ["M9", 414.060, 127.390],
  ["M9", 469.332, 65.390],
  ["M9", 469.332, 69.390],
  ["M9", 469.332, 73.390],
  ["M9", 469.332, 77.390],
  ["M9", 461.436, 65.390],
  ["M9", 461.436, 69.390],
  ["M9", 461.436, 73.390],
  ["M9", 461.436, 77.390],
  ["M9", 469.332, 165.390],
  ["M9", 469.332, 169.390],
  ["M9", 469.332, 173.390],
  ["M9", 469.332, 177.390],
  ["M9", 461.436, 165.390],
  ["M9", 461.436, 169.390],
  ["M9", 461.436, 173.390],
  ["M9", 461.436, 177.390],
  ["M9", 516.708, 15.390],
  ["M9", 516.708, 19.390],
  ["M9", 516.708, 23.390],
  ["M9", 516.708, 27.390],
  ["M9", 508.812, 15.390],
  ["M9", 508.812, 19.390],
  ["M9", 508.812, 23.390],
  ["M9", 508.812, 27.390],
  ["M9", 516.708, 115.390],
  ["M9", 516.708, 119.390],
  ["M9", 516.708, 123.390],
  ["M9", 516.708, 127.390],
  ["M9", 508.812, 115.390],
  ["M9", 508.812, 119.390],
  ["M9", 508.812, 123.390],
  ["M9", 508.812, 127.390],
  ["M9", 564.084, 65.390],
  ["M9", 564.084, 69.390],
  ["M9", 564.084, 73.390],
  ["M9", 564.084, 77.390],
  ["M9", 564.084, 165.390],
  ["M9", 564.084, 169.390],
  ["M9", 564.084, 173.390],
  ["M9", 564.084, 177.390],
]
sources.VSS = [
  ["M9", 14.364, 65.390],
  ["M9", 14.364, 69.390],
  ["M9", 14.364, 73.390],
  ["M9", 14.364, 77.390],
  ["M9", 14.364, 165.390],
  ["M9", 14.364, 169.390],
  ["M9", 14.364, 173.390],
  ["M9", 14.364, 177.390],
  ["M9", 69.636, 15.390],
  ["M9", 69.636, 19.390],
  ["M9", 69.636, 23.390],
  ["M9", 69.636, 27.390],
  ["M9", 61.740, 15.390],
  ["M9", 61.740, 19.390],
  ["M9", 61.740, 23.390],
  ["M9", 61.740, 27.390],
  ["M9", 69.636, 115.390],
  ["M9", 69.636, 119.390],
  ["M9", 69.636, 123.390],
  ["M9", 69.636, 127.390],
  ["M9", 61.740, 115.390],
  ["M9", 61.740, 119.390],
  ["M9", 61.740, 123.390],
  ["M9", 61.740, 127.390],
  ["M9", 117.012, 65.390],
  ["M9", 117.012, 69.390],
  ["M9", 117.012, 73.390],
  ["M9", 117.012, 77.390],
  ["M9", 109.116, 65.390],
  ["M9", 109.116, 69.390],
  ["M9", 109.116, 73.390],
  ["M9", 109.116, 77.390],
  ["M9", 117.012, 165.390],
  ["M9", 117.012, 169.390],
  ["M9", 117.012, 173.390],
  ["M9", 117.012, 177.390],
  ["M9", 109.116, 165.390],
  ["M9", 109.116, 169.390],
  ["M9", 109.116, 173.390],
  ["M9", 109.116, 177.390],
  ["M9", 164.388, 15.390],
  ["M9", 164.388, 19.390],
  ["M9", 164.388, 23.390],
  ["M9", 164.388, 27.390],
  ["M9", 164.388, 115.390],
  ["M9", 164.388, 119.390],
  ["M9", 164.388, 123.390],
  ["M9", 164.388, 127.390],
  ["M9", 219.660, 65.390],
  ["M9", 219.660, 69.390],
  ["M9", 219.660, 73.390],
  ["M9", 219.660, 77.390],
  ["M9", 211.764, 65.390],
  ["M9", 211.764, 69.390],
  ["M9", 211.764, 73.390],
  ["M9", 211.764, 77.390],
  ["M9", 219.660, 165.390],
  ["M9", 219.660, 169.390],
  ["M9", 219.660, 173.390],
  ["M9", 219.660, 177.390],
  ["M9", 211.764, 165.390],
  ["M9", 211.764, 169.390],
  ["M9", 211.764, 173.390],
  ["M9", 211.764, 177.390],
  ["M9", 267.036, 15.390],
  ["M9", 267.036, 19.390],
  ["M9", 267.036, 23.390],
  ["M9", 267.036, 27.390],
  ["M9", 259.140, 15.390],
  ["M9", 259.140, 19.390],
  ["M9", 259.140, 23.390],
  ["M9", 259.140, 27.390],
  ["M9", 267.036, 115.390],
  ["M9", 267.036, 119.390],
  ["M9", 267.036, 123.390],
  ["M9", 267.036, 127.390],
  ["M9", 259.140, 115.390],
  ["M9", 259.140, 119.390],
  ["M9", 259.140, 123.390],
  ["M9", 259.140, 127.390],
  ["M9", 314.412, 65.390],
  ["M9", 314.412, 69.390],
  ["M9", 314.412, 73.390],
  ["M9", 314.412, 77.390],
  ["M9", 314.412, 165.390],
  ["M9", 314.412, 169.390],
  ["M9", 314.412, 173.390],
  ["M9", 314.412, 177.390],
  ["M9", 369.684, 15.390],
  ["M9", 369.684, 19.390],
  ["M9", 369.684, 23.390],
  ["M9", 369.684, 27.390],
  ["M9", 361.788, 15.390],
  ["M9", 361.788, 19.390],
  ["M9", 361.788, 23.390],
  ["M9", 361.788, 27.390],
  ["M9", 369.684, 115.390],
  ["M9", 369.684, 119.390],
  ["M9", 369.684, 123.390],
  ["M9", 369.684, 127.390],
  ["M9", 361.788, 115.390],
  ["M9", 361.788, 119.390],
  ["M9", 361.788, 123.390],
  ["M9", 361.788, 127.390],
  ["M9", 417.060, 65.390],
  ["M9", 417.060, 69.390],
  ["M9", 417.060, 73.390],
  ["M9", 417.060, 77.390],
  ["M9", 409.164, 65.390],
  ["M9", 409.164, 69.390],
  ["M9", 409.164, 73.390],
  ["M9", 409.164, 77.390],
  ["M9", 417.060, 165.390],
  ["M9", 417.060, 169.390],
  ["M9", 417.060, 173.390],
  ["M9", 417.060, 177.390],
  ["M9", 409.164, 165.390],
  ["M9", 409.164, 169.390],
  ["M9", 409.164, 173.390],
  ["M9", 409.164, 177.390],
  ["M9", 464.436, 15.390],
  ["M9", 464.436, 19.390],
  ["M9", 464.436, 23.390],
  ["M9", 464.436, 27.390],
  ["M9", 464.436, 115.390],
  ["M9", 464.436, 119.390],
  ["M9", 464.436, 123.390],
  ["M9", 464.436, 127.390],
  ["M9", 519.708, 65.390],
  ["M9", 519.708, 69.390],
  ["M9", 519.708, 73.390],
  ["M9", 519.708, 77.390],
  ["M9", 511.812, 65.390],
  ["M9", 511.812, 69.390],
  ["M9", 511.812, 73.390],
  ["M9", 511.812, 77.390],
  ["M9", 519.708, 165.390],
  ["M9", 519.708, 169.390],
  ["M9", 519.708, 173.390],
  ["M9", 519.708, 177.390],
  ["M9", 511.812, 165.390],
  ["M9", 511.812, 169.390],
  ["M9", 511.812, 173.390],
  ["M9", 511.812, 177.390],
  ["M9", 567.084, 15.390],
  ["M9", 567.084, 19.390],
  ["M9", 567.084, 23.390],
  ["M9", 567.084, 27.390],
  ["M9", 559.188, 15.390],
  ["M9", 559.188, 19.390],
  ["M9", 559.188, 23.390],
  ["M9", 559.188, 27.390],
  ["M9", 567.084, 115.390],
  ["M9", 567.084, 119.390],
  ["M9", 567.084, 123.390],
  ["M9", 567.084, 127.390],
  ["M9", 559.188, 115.390],
  ["M9", 559.188, 119.390],
  ["M9", 559.188, 123.390],
  ["M9", 559.188, 127.390],
]
